#!/usr/bin/env python3
import sys
import tomllib

config_path, removed_path = sys.argv[1:3]
with open(config_path, 'rb') as config_file:
    config = tomllib.load(config_file)
listed = config.get('frozen', {}).get('except')
if listed is None:
    sys.exit(f'FAIL {config_path} has no [frozen] except list')
removed = open(removed_path).read().split()
missing = sorted(set(removed) - set(listed))
extra = sorted(set(listed) - set(removed))
if missing or extra or len(listed) != len(set(listed)):
    print(f'FAIL except list of {config_path} against {removed_path}')
    print(f'  removed but not listed ({len(missing)}): {" ".join(missing[:20])}')
    print(f'  listed but not removed ({len(extra)}): {" ".join(extra[:20])}')
    sys.exit(1)
print(f'PASS {len(listed)} removed cells, each listed under [frozen] except')
