41233dbcb67b5a0b2c961c60c3f5f9b46117e84f6d51251b5e94fcf37e968c43  build/rev3/synth/combining_core.v
89a7aff26d83370407ff52e0a42ea53c506eabaf70716c718051c2d1cfa70d1d  build/rev3/flow/final.v
2e062781ba14530cb3306efb500ffc7ccfc62de3fdd7f8a07f559eaea0c9c7d9  build/rev3/flow/final.def
d14d4f4b0c43ef851e714987e3afdc375769db16ad8d95044fd859c522d2dd06  build/combining_core_a12/rev3/synth/combining_core_a12.v
14d5ad0ecbf145efb40f36e1bd651452b25423959113407e6fe7585359a21c43  build/combining_core_a12/rev3/flow/final.v
e594085656e28e0907c524543b38717f873a59aab2c1dd17c5451fe3b2fe096d  build/combining_core_a12/rev3/flow/final.def
