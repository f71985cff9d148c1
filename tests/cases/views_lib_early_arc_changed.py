"""Views of lowland_tpf whose SS early model has lookup_req_ready rise 25 ps later than it can"""

import re
import sys

from views_case import link_views, read_view, write_view

source, target = sys.argv[1:3]
link_views(source, target)
text = read_view(target, "lowland_tpf_SS_early.lib")
pin = re.search(r'pin\("lookup_req_ready"\) \{.*?timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]+)"\);',
                text, re.S)
values = [float(value) for value in pin.group(1).split(",")]
moved = ",".join(f"{value + 25.0:.5f}" for value in values)
write_view(target, "lowland_tpf_SS_early.lib", text.replace(pin.group(0), pin.group(0).replace(pin.group(1), moved)))
print(f"lookup_req_ready earliest rise from {values[0]:.3f} to {values[0] + 25.0:.3f} ps at the first load")
