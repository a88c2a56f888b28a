#!/usr/bin/env python3
# Give a netlist of the slice in units the register names of the slice in one module.
# Usage: split_names.py IN.v OUT.v
# 1. unit prefixes go (u_pipeline.s1_line[3]... -> s1_line[3]...)
# 2. bits of unpacked arrays that crossed a unit port come back to [element][bit];
#    element 0 lies at the high end of the flattened port.
import re, sys
UNITS = ['pipeline', 'set_control', 'line_buffers', 'datapath', 'memory_interface']
ARRAYS = {'buffer_line': 31, 'owner_id': 6, 'fill_beats': 2, 'pin_way': 3, 'snoop_owner': 4, 'buffer_state': 3, 'gather_timer': 3}
ELEMENTS = 2  # LINE_BUFFERS
text = open(sys.argv[1]).read()
text = re.sub(r'(^|[^A-Za-z0-9_])u_(%s)\.' % '|'.join(UNITS), r'\1', text)
def element(m):
    name, k, suffix = m.group(1), int(m.group(2)), m.group(3)
    width = ARRAYS[name]
    return f'\\{name}[{ELEMENTS - 1 - k // width}][{k % width}]{suffix} '
text = re.sub(r'\\(%s)\[(\d+)\](\$_\w+) ' % '|'.join(ARRAYS), element, text)
open(sys.argv[2], 'w').write(text)
