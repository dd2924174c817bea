"""Write the part of a SPEF file that covers the named nets: header, name map and the
*D_NET sections of the nets listed in a file (one database net name a line). Names are
compared without their escape characters. A coupling capacitor whose other node lies on a net
that is left out is written as a grounded capacitor on the kept node, so that the total
capacitance of the kept net stays as extracted and read_spef meets no unknown net (STA-1650 in
run eco-reannotate, before this change). Used by the ECO stage (flow/eco.tcl) to put the
extracted wiring back on nets whose pins the repair did not change.

usage: spef_keep.py INPUT.spef NETS.txt OUTPUT.spef
"""
import sys


def plain(name):
    return name.replace('\\', '')


def other_net_left_out(node, names, keep):
    """True when node is an internal node (net:number) of a net that is not kept."""
    if ':' not in node:
        return False
    prefix, suffix = node.rsplit(':', 1)
    if not suffix.isdigit():
        return False
    return plain(names.get(prefix, prefix)) not in keep


UNITS = {'PF': 1.0, 'FF': 1e-3, 'OHM': 1.0, 'KOHM': 1e3}


def units(path):
    """Capacitance and resistance unit of a SPEF file, in pF and ohm."""
    found = {}
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
                key, value, unit = line.split()[:3]
                found[key] = float(value) * UNITS[unit.upper()]
            if line.startswith('*D_NET'):
                break
    if len(found) != 2:
        sys.exit(f'spef_keep: no capacitance or resistance unit in {path}')
    return found['*C_UNIT'], found['*R_UNIT']


def append_estimated(estimate, written, dst, c_scale, r_scale):
    """Copy the estimate's nets that the output does not yet cover, in its units."""
    added = 0
    writing = False
    section = None
    with open(estimate) as src:
        for line in src:
            if line.startswith('*D_NET'):
                fields = line.split()
                writing = plain(fields[1]) not in written
                if writing:
                    added += 1
                    dst.write('\n')
                    line = f'{fields[0]} {fields[1]} {float(fields[2]) * c_scale:g}\n'
                section = None
            elif not writing:
                continue
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CONN') or line.startswith('*END'):
                section = None
            elif section and line.strip():
                fields = line.split()
                scale = c_scale if section == 'cap' else r_scale
                line = ' '.join(fields[:-1] + [f'{float(fields[-1]) * scale:g}']) + '\n'
            if writing:
                dst.write(line)
                if line.startswith('*END'):
                    writing = False
    return added


def main(spef_in, nets_file, spef_out, estimate=None):
    with open(nets_file) as f:
        keep = {plain(line.strip()) for line in f if line.strip()}
    names = {}
    written = set()
    kept = dropped = grounded = 0
    in_map = in_cap = False
    writing = True
    with open(spef_in) as src, open(spef_out, 'w') as dst:
        for line in src:
            if line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif line.startswith('*D_NET'):
                in_map = False
                net = line.split()[1]
                writing = plain(names.get(net, net)) in keep
                if writing:
                    kept += 1
                    written.add(plain(names.get(net, net)))
                else:
                    dropped += 1
            elif line.startswith('*CAP'):
                in_cap = True
            elif line.startswith('*RES') or line.startswith('*END'):
                in_cap = False
            elif in_cap and writing:
                fields = line.split()
                if len(fields) == 4:
                    if other_net_left_out(fields[2], names, keep):
                        line = f'{fields[0]} {fields[1]} {fields[3]}\n'
                        grounded += 1
                    elif other_net_left_out(fields[1], names, keep):
                        line = f'{fields[0]} {fields[2]} {fields[3]}\n'
                        grounded += 1
            elif line.startswith('*PORTS') or line.startswith('*POWER_NETS') or line.startswith('*GROUND_NETS'):
                in_map = False
            if writing:
                dst.write(line)
            if line.startswith('*END'):
                writing = True
        added = 0
        if estimate:
            c_in, r_in = units(spef_in)
            c_est, r_est = units(estimate)
            added = append_estimated(estimate, written, dst, c_est / c_in, r_est / r_in)
    if kept == 0:
        sys.exit(f'spef_keep: no net of {nets_file} found in {spef_in}')
    print(f'spef_keep: {kept} nets kept, {dropped} left out, {len(keep) - kept} listed nets not in the file, '
          f'{grounded} coupling capacitors to left-out nets grounded'
          + (f', {added} nets from the estimate' if estimate else ''))


if __name__ == '__main__':
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(*sys.argv[1:])
