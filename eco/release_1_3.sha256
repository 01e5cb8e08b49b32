a3e96897542aad960e166d48fc9e8e82f3de72e8b738ef9701b82eb9a6ad00bf  build/rev2/flow/final.v
3ce1e3f166f1a4cf7ae299649fe54504b6c922713393ca54d8485f241066a41d  build/combining_core_a12/rev2/flow/final.v
