#!/usr/bin/env python3
# ==============================================================================
# strip_decaps.py
# A copy of a DEF with every decoupling cell taken out
# ==============================================================================
"""Write a copy of a routed DEF without its sg13g2_decap_* components, for a
diagnostic drop run that shows what the decoupling cells' pins do to the
sign-off solver's network. The cells carry no signal net, so nothing else
changes; the COMPONENTS count is corrected.

usage: strip_decaps.py IN.def OUT.def
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = open(sys.argv[1]).read().split('\n')
    out, removed, count_at, inside, i = [], 0, None, False, 0
    while i < len(lines):
        line = lines[i]
        if line.startswith('COMPONENTS '):
            inside, count_at = True, len(out)
        elif line.startswith('END COMPONENTS'):
            inside = False
        elif inside and line.lstrip().startswith('- ') and ' sg13g2_decap_' in line:
            while not lines[i].rstrip().endswith(';'):
                i += 1
            i += 1
            removed += 1
            continue
        out.append(line)
        i += 1
    match = re.match(r'COMPONENTS (\d+) ;', out[count_at] if count_at is not None else '')
    if not match:
        sys.exit('strip_decaps: no COMPONENTS line in ' + sys.argv[1])
    if removed == 0:
        sys.exit('strip_decaps: no decoupling cell in ' + sys.argv[1])
    out[count_at] = 'COMPONENTS %d ;' % (int(match.group(1)) - removed)
    open(sys.argv[2], 'w').write('\n'.join(out))
    print('strip_decaps: %d decoupling cells taken out, %d components left'
          % (removed, int(match.group(1)) - removed))


if __name__ == '__main__':
    main()
