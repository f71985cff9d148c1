"""Bad case for the reserve-range layout comparison: the ECO's DEF with one base cell a site to the right."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"^(    - u_csr\.prefetch_reserve\\\[0\\\]\S* \S+ \+ PLACED \( )(\d+)( \d+ \))", re.M)
text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", text)
if count != 1:
    sys.exit(f"reserve_range_moved_cell: {count} placements of u_csr.prefetch_reserve[0] changed, not one")
with open(target, "w") as handle:
    handle.write(text)
