"""Ratio of extracted to placement-estimated net capacitance and resistance, by size of the
estimate, from two SPEF files (make eco-calibrate). Resistance is the sum of a net's resistors,
vias included on the extracted side. Names are compared without escape characters.

usage: eco_calibrate.py ESTIMATE.spef EXTRACTED.spef
"""
import sys, re, statistics

def read_spef(path):
    names, nets = {}, {}
    section, net, cap, res = None, None, 0.0, 0.0
    cap_unit = 1.0
    res_unit = 1.0
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                v, u = line.split()[1:3]
                cap_unit = float(v) * {'PF': 1.0, 'FF': 1e-3}[u.upper()]
            elif line.startswith('*R_UNIT'):
                v, u = line.split()[1:3]
                res_unit = float(v) * {'OHM': 1.0, 'KOHM': 1e3}[u.upper()]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
            elif section == 'map' and line.startswith('*') and not line.startswith('*D_NET') and re.match(r'^\*\d+ ', line):
                k, v = line.split(None, 1)
                names[k] = v.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                section = 'net'
                parts = line.split()
                net = names.get(parts[1], parts[1].replace('\\', ''))
                cap = float(parts[2]) * cap_unit
                res = 0.0
                sub = None
            elif section == 'net' and line.startswith('*RES'):
                sub = 'res'
            elif section == 'net' and line.startswith('*CAP'):
                sub = 'cap'
            elif section == 'net' and line.startswith('*CONN'):
                sub = 'conn'
            elif section == 'net' and line.startswith('*END'):
                nets[net] = (cap, res)
                sub = None
            elif section == 'net' and sub == 'res' and line.strip():
                res += float(line.split()[-1]) * res_unit
    return nets

if len(sys.argv) != 3:
    sys.exit(__doc__)
est = read_spef(sys.argv[1])
ext = read_spef(sys.argv[2])
common = [n for n in est if n in ext and est[n][0] > 0]
if not common:
    sys.exit('eco_calibrate: no net in both files')
print(f'nets: estimate {len(est)}, extraction {len(ext)}, both {len(common)}')
bins = [(0, 0.005), (0.005, 0.01), (0.01, 0.02), (0.02, 0.05), (0.05, 0.1), (0.1, 1.0)]
print(f'{"estimated C (pF)":>18} {"nets":>7} {"C ratio median":>15} {"p90":>6} {"R ratio median":>15} {"p90":>6}')
for lo, hi in bins:
    sel = [n for n in common if lo <= est[n][0] < hi]
    if not sel:
        continue
    cr = sorted(ext[n][0] / est[n][0] for n in sel)
    rr = sorted(ext[n][1] / est[n][1] for n in sel if est[n][1] > 0)
    q = lambda v, p: v[min(len(v) - 1, int(p * len(v)))] if v else float('nan')
    print(f'{lo:7.3f} to {hi:6.3f} {len(sel):7d} {q(cr, .5):15.2f} {q(cr, .9):6.2f} {q(rr, .5):15.2f} {q(rr, .9):6.2f}')
