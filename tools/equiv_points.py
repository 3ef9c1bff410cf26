#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv_points.py  Unequal points of a netlist pair, as ECO endpoints
# ----------------------------------------------------------------------------

import json
import re
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get('verdict')
if verdict not in ('EQUIVALENT', 'NOT-EQUIVALENT'):
    sys.exit('equiv_points: %s, %s' % (verdict, report.get('why')))
comparison = report['comparison']
if comparison.get('differences_truncated'):
    sys.exit('equiv_points: the report lists only part of the differences')

# The checker names a register's data input NAME:data, a clock gate's
# inputs NAME:input, a box pin INSTANCE.PIN and an output by its port
for difference in comparison.get('differences', []):
    point = difference['golden']
    if ':' in point:
        instance, kind = point.rsplit(':', 1)
        if kind == 'data':
            print('reg:' + instance.split('$')[0])
        elif kind == 'input':
            print('icg:' + instance)
        else:
            sys.exit('equiv_points: no ECO endpoint for %s' % point)
    elif '.' in point:
        match = re.match(r'(.*)\.([A-Za-z_]\w*(\[\d+\])?)$', point)
        print('mac:%s/%s' % (match.group(1), match.group(2)))
    else:
        print('out:' + point)
