import sys

source, target, kind = sys.argv[1:4]
text = open(source).read()
loaded = """      s0_valid <= in_valid;
      if (in_valid) begin
        s0_a <= a;
"""
changed = {
    # the surviving mutant: s0_a loads in every cycle
    'always': """      s0_valid <= in_valid;
      s0_a <= a;
      if (in_valid) begin
""",
    # for the self-test: s0_a never loads, which the outputs show
    'never': """      s0_valid <= in_valid;
      if (in_valid) begin
""",
}[kind]
if text.count(loaded) != 1 or text.count('module fma_fp32 (') != 1:
    sys.exit(f'{source}: the input register of s0_a is not as expected')
text = text.replace(loaded, changed).replace('module fma_fp32 (', 'module fma_fp32_mutant (')
open(target, 'w').write(text)
