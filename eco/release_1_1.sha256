8fe527aefcc5591f6429f4991b9d3f6b4a2de1b7813ef136f8da0f1a76b03d0d  build/synth/combining_core.v
5dc2b83432943e495ed5ec77e901dfdaa4424294492cf1721f62e2c6aa0a038f  build/flow/final.v
bd7a250843be7855896d5d67035616817a38463757f8c188f622d06738e66a97  build/combining_core_a12/synth/combining_core_a12.v
ceac07874b05b100c7539d2d018cde5ea56c4af4d72b0b29af8b159057573677  build/combining_core_a12/flow/final.v
f4ab54ea45431d375f0a0f46bdb79afe45647666080940823270b8d935041b69  build/flow/final.def
de397f6aa3bcba51450db0919aba5e6abb7be7fc19358bf11300ab77e5ab1e45  build/combining_core_a12/flow/final.def
