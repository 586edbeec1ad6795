#!/usr/bin/env python3
import json
import re
import sys

report_path, exit_code = sys.argv[1], int(sys.argv[2])
report = json.load(open(report_path))
if exit_code != 2 or report.get('verdict') != 'INCONCLUSIVE':
    sys.exit(f'register_diff: eqcheck ended with exit {exit_code}, verdict {report.get("verdict")}; '
             'a sweep that finds a difference ends with exit 2')
reasons = report.get('reasons', [])
if len(reasons) != 1 or reasons[0].get('code') != 'points-left':
    sys.exit(f'register_diff: unexpected reasons {[reason.get("code") for reason in reasons]}')
detail = reasons[0].get('detail', '')
undecided = re.search(r'(\d+) are not decided', detail)
if not undecided or int(undecided.group(1)) != 0:
    sys.exit(f'register_diff: points left undecided: {detail}')
objects = reasons[0].get('objects', [])
if len(objects) != reasons[0].get('objects_count'):
    sys.exit(f'register_diff: {reasons[0].get("objects_count")} points, {len(objects)} listed')
print('# registers whose next state differs, from eqcheck ' + report['tool']['version'])
for item in objects:
    match = re.fullmatch(r'differs (\S+):data', item)
    if not match:
        sys.exit(f'register_diff: a point other than a register data pin differs: {item}')
    print(match.group(1))
