import re
import sys

# The setup time of out_ready for a rising input, 50 ps later
source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r'(pin\("out_ready"\) \{(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)', re.S)
match = pattern.search(text)
if match is None:
    sys.exit(f"no setup arc of out_ready in {source}")
late = float(match.group(2)) + 50.0
text = text[:match.start(2)] + f"{late:.5f}" + text[match.end(2):]
open(target, "w").write(text)
print(f"out_ready setup rise {match.group(2)} ps changed to {late:.5f} ps in {target}")
