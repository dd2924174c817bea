#!/usr/bin/env python3
"""Splice the held nets' wiring back into the ECO-routed DEF.

flow/eco_route.py routes the changed nets with every other net held as special wiring, and
writes routed.def. This script takes that DEF (components, pins and the changed nets' new
wiring), drops the held nets from SPECIALNETS and puts back each held net's NETS entry from
patched.def, the DEF that the repair session wrote, with its original routed wiring. A held
net whose connections differ between the two files stops the script.

Usage: eco_splice.py PATCHED_DEF ROUTED_DEF HELD_NETS OUT_DEF
       eco_splice.py --restore-trunk PATCHED_DEF ROUTED_DEF CHANGED_NETS OUT_DEF TRUNK_NETS

The second form puts back the clock trunk (nets with a non-default rule, and clock nets from a
port) that are not among the changed nets, and lists them in TRUNK_NETS.
"""
import re
import sys


def sections(lines, name):
    """Index of the section's first and last line (the header and END)."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^%s \d+ ;" % name, line):
            start = index
        elif start is not None and line.startswith("END %s" % name):
            end = index
            break
    if start is None or end is None:
        sys.exit("eco_splice: no %s section" % name)
    return start, end


def entries(lines, start, end):
    """Entries of a NETS or SPECIALNETS section: name -> list of lines, in file order."""
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if current is None:
            if not stripped.startswith("- "):
                sys.exit("eco_splice: unparsed line in section: %s" % line[:80])
            current = [line]
        else:
            current.append(line)
        if stripped.endswith(";"):
            name = current[0].split()[1]
            if name in result:
                sys.exit("eco_splice: net %s twice in one section" % name)
            result[name] = current
            order.append(name)
            current = None
    if current is not None:
        sys.exit("eco_splice: section ends inside an entry")
    return result, order


def connections(entry):
    """The pins of an entry: everything before its first '+'."""
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0].rstrip(" ;")
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def trunk_nets(patched_nets, changed):
    """Nets of the clock trunk: a non-default rule, or a clock net from a port."""
    names = []
    for name, entry in patched_nets.items():
        text = " ".join(line.strip() for line in entry)
        if name in changed:
            continue
        if "+ NONDEFAULTRULE" in text or ("+ USE CLOCK" in text and "( PIN " in text):
            names.append(name)
    return names


def main():
    restore = len(sys.argv) == 7 and sys.argv[1] == "--restore-trunk"
    if not restore and len(sys.argv) != 5:
        sys.exit(__doc__)
    if restore:
        patched_def, routed_def, changed_file, out_def, trunk_file = sys.argv[2:]
    else:
        patched_def, routed_def, held_file, out_def = sys.argv[1:]
    with open(patched_def) as handle:
        patched = handle.read().split("\n")
    with open(routed_def) as handle:
        routed = handle.read().split("\n")
    patched_nets, _ = entries(patched, *sections(patched, "NETS"))
    if restore:
        with open(changed_file) as handle:
            changed = set(line.strip() for line in handle if line.strip())
        held = trunk_nets(patched_nets, changed)
        if not held:
            sys.exit("eco_splice: no trunk net found in %s" % patched_def)
        with open(trunk_file, "w") as handle:
            handle.write("\n".join(held) + "\n")
    else:
        with open(held_file) as handle:
            held = [line.strip() for line in handle if line.strip()]
    held_set = set(held)

    special_start, special_end = sections(routed, "SPECIALNETS")
    special, special_order = entries(routed, special_start, special_end)
    nets_start, nets_end = sections(routed, "NETS")
    routed_nets, routed_order = entries(routed, nets_start, nets_end)

    missing = [name for name in held if (name not in special and not restore)
               or name not in routed_nets or name not in patched_nets]
    if missing:
        sys.exit("eco_splice: %d held nets missing from a DEF, e.g. %s" % (len(missing), missing[:5]))
    differ = [name for name in held
              if connections(routed_nets[name]) != connections(patched_nets[name])]
    if differ:
        sys.exit("eco_splice: %d held nets changed their connections, e.g. %s"
                 % (len(differ), differ[:5]))
    unwired = [name for name in held if "ROUTED" not in " ".join(patched_nets[name])]
    if unwired:
        sys.exit("eco_splice: %d held nets have no wiring in the patched DEF, e.g. %s"
                 % (len(unwired), unwired[:5]))

    kept_special = [name for name in special_order if name not in held_set]
    out = routed[:special_start]
    out.append("SPECIALNETS %d ;" % len(kept_special))
    for name in kept_special:
        out.extend(special[name])
    out.extend(routed[special_end:nets_start])
    out.append("NETS %d ;" % len(routed_order))
    for name in routed_order:
        out.extend(patched_nets[name] if name in held_set else routed_nets[name])
    out.extend(routed[nets_end:])
    with open(out_def, "w") as handle:
        handle.write("\n".join(out))
    print("eco_splice: %d nets restored from %s, %d special nets kept, %d nets in all"
          % (len(held), patched_def, len(kept_special), len(routed_order)))


if __name__ == "__main__":
    main()
