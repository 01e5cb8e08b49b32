a3e96897542aad960e166d48fc9e8e82f3de72e8b738ef9701b82eb9a6ad00bf  build/rev2/flow/final.v
3ce1e3f166f1a4cf7ae299649fe54504b6c922713393ca54d8485f241066a41d  build/combining_core_a12/rev2/flow/final.v
cac75965c5ee9ba1b4ca432aad712818f85b9a583519ec0c43ddc0504ee51bc8  build/rev2/flow/final.def
d74026a5aaefdabda0d1eee74d7b294b91d53b21b2c98b489041fe14cdd2ce3b  build/combining_core_a12/rev2/flow/final.def
