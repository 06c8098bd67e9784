import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# The first flop whose scan input comes from a net, rather than a port, loses it to a
# constant, as a stitch that dropped one link would leave the chain.
links = re.finditer(r'(SDF[HL]x\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SI\()([^()]+)(\))', text)
match = next((link for link in links if not link.group(2).startswith('scan_in')), None)
if match is None:
    sys.exit('break_chain: no chain link found in ' + source)
text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
open(target, 'w').write(text)
print('break_chain: scan input of', match.group(1).split()[1], 'tied low, was', match.group(2))
