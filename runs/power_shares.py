#!/usr/bin/env python3
import csv
import fnmatch
import sys

# shares of the workload's power by instance group, from the per-instance table of a sign-off power run; sign-off's
# figure adds the constant macro power of the configuration on top of this table
GROUPS = [
    ('register file macros', ['u_cov.u_macro', 'u_fac.u_macro']),
    ('register file clock gates', ['u_cov.u_*gate.u_icg', 'u_fac.u_*gate.u_icg']),
    ('other SRAM macros', ['u_dict?.u_macro', 'u_bin?.u_macro']),
    ('other SRAM clock gates', ['u_dict?.u_*gate.u_icg', 'u_bin?.u_*gate.u_icg']),
    ('spare cells', ['spare_*']),
]

if len(sys.argv) != 2:
    sys.exit('usage: runs/power_shares.py POWER_DIR/instances.tsv')
rows = list(csv.DictReader(open(sys.argv[1]), delimiter='\t'))
if not rows or 'total_w' not in rows[0]:
    sys.exit(f'{sys.argv[1]}: no per-instance power table')
total = sum(float(row['total_w']) for row in rows)
leakage = sum(float(row['leakage_w']) for row in rows)
print(f'{"all instances":28s} {len(rows):7d} {total * 1e3:9.3f} mW   leakage {leakage * 1e3:7.3f} mW')
for name, patterns in GROUPS:
    members = [row for row in rows if any(fnmatch.fnmatchcase(row['instance'], pattern) for pattern in patterns)]
    power = sum(float(row['total_w']) for row in members)
    leak = sum(float(row['leakage_w']) for row in members)
    print(f'{name:28s} {len(members):7d} {power * 1e3:9.3f} mW   leakage {leak * 1e3:7.3f} mW   {100 * power / total:5.2f}%')
