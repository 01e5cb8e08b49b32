0d39e66af281bef5c7c001ab18923791a88f7533f1b9812f5393618ae58be776  build/eco1/synth/combining_core.v
a6658d8925c516ff3e9f42a8b4ebdd08d42e1b19c39289d9901ce6a3ea3ed38e  build/eco1/flow/final.v
fd9a250a39102fd389cb92dce45541d762fa61a9c2e660c92fa773e415bec8cd  build/combining_core_a12/eco1/synth/combining_core_a12.v
3ac58d54ce0ca9a100e72b2efc521a0fa4e6fd786575e4ce1619e806febf13b4  build/combining_core_a12/eco1/flow/final.v
df9e433c6bebbfad305adee3160ca2312b70dfb672b474d4296bf795cdc0381e  build/eco1/flow/final.def
9368e22d5d9551e20a405b23692f0523f6357b6dd4127b9ce06963be2a284f33  build/combining_core_a12/eco1/flow/final.def
