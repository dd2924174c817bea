"""Write the part of a SPEF file that covers the named nets: header, name map and the
*D_NET sections of the nets listed in a file (one database net name a line). Names are
compared without their escape characters. Used by the ECO stage (flow/eco.tcl) to put the
extracted wiring back on nets whose pins the repair did not change.

usage: spef_keep.py INPUT.spef NETS.txt OUTPUT.spef
"""
import sys


def plain(name):
    return name.replace('\\', '')


def main(spef_in, nets_file, spef_out):
    with open(nets_file) as f:
        keep = {plain(line.strip()) for line in f if line.strip()}
    names = {}
    kept = dropped = 0
    in_map = False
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
                else:
                    dropped += 1
            elif line.startswith('*PORTS') or line.startswith('*POWER_NETS') or line.startswith('*GROUND_NETS'):
                in_map = False
            if writing:
                dst.write(line)
            if line.startswith('*END'):
                writing = True
    if kept == 0:
        sys.exit(f'spef_keep: no net of {nets_file} found in {spef_in}')
    print(f'spef_keep: {kept} nets kept, {dropped} left out, {len(keep) - kept} listed nets not in the file')


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
