import re
import sys

# The samples' minimum input delay set 100 ps below zero, so that they change before the
# window's input registers have held them.
source, target = sys.argv[1:3]
with open(source) as text:
    sdc = text.read()
pattern = r"^(set_input_delay \{\*\}\$dsp -min )0( \[get_ports \{smp_data\*)"
sdc, count = re.subn(pattern, r"\g<1>-100\2", sdc, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"early_samples: {count} minimum input delays of smp_data in {source}, not 1")
with open(target, "w") as text:
    text.write(sdc)
print(f"early_samples: smp_data minimum input delay at -100 ps, in {target}")
