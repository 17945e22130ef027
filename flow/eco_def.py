"""DEF edits of the metal-only ECO stage (flow/eco.mk runs each step).

victims RPT NETS                print the held nets that the router's markers name beside the routed nets
patches DEF OUT                 list every regular net's patches (RECT) as net, layer and box, for the session that holds the nets as special wiring
splice PATCHED ROUTED NETS OUT  the patched DEF with the wiring of the listed nets, and the vias, taken from the routing session
"""
import re
import sys


def section(lines, name):
    """Index of the first and the END line of a DEF section."""
    start = next(i for i, s in enumerate(lines) if s.startswith(name + ' '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END ' + name))
    return start, end


def nets(lines):
    """Each regular net's name, as the DEF writes it, and its lines."""
    start, end = section(lines, 'NETS')
    out = {}
    name = None
    for s in lines[start + 1:end]:
        if s.startswith('    - '):
            name = s.split()[1]
            out[name] = []
        out[name].append(s)
    return out


def read(path):
    with open(path) as f:
        return f.read().split('\n')


def patches(def_path, out):
    lines = read(def_path)
    start, end = section(lines, 'NETS')
    name = None
    rows = []
    for s in lines[start + 1:end]:
        if s.startswith('    - '):
            name = s.split()[1]
        for m in re.finditer(r'(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', s):
            layer = m.group(1)
            x, y, a, b, c, d = map(int, m.groups()[1:])
            rows.append('%s %s %d %d %d %d\n' % (name, layer, x + a, y + b, x + c, y + d))
    with open(out, 'w') as f:
        f.write(''.join(rows))
    print('patches: %d patches of regular nets' % len(rows))


def victims(rpt, nets_path):
    routed = {name.replace('\\', '') for name in open(nets_path).read().split()}
    found = set()
    for line in open(rpt):
        if line.strip().startswith('srcs:'):
            found |= {name for name in re.findall(r'net:(\S+)', line) if name.replace('\\', '') not in routed}
    print(' '.join(sorted(found)))


def splice(patched, routed, nets_path, out):
    base = read(patched)
    new = read(routed)
    names = {name.replace('\\', '') for name in open(nets_path).read().split()}
    base_nets = nets(base)
    new_nets = {name.replace('\\', ''): text for name, text in nets(new).items()}
    missing = [name for name in names if name not in new_nets]
    if missing:
        raise SystemExit('splice: FAIL %d touched nets are not regular nets of %s, first %s' % (len(missing), routed, missing[0]))
    vstart, vend = section(base, 'VIAS')
    nvstart, nvend = section(new, 'VIAS')
    start, end = section(base, 'NETS')
    cstart, cend = section(base, 'COMPONENTS')
    ncstart, ncend = section(new, 'COMPONENTS')
    if base[cstart:cend] != new[ncstart:ncend]:
        raise SystemExit('splice: FAIL the routing session changed the components')
    lines = base[:vstart] + new[nvstart:nvend] + base[vend:start + 1]
    taken = 0
    for name, text in base_nets.items():
        if name.replace('\\', '') in names:
            text = new_nets[name.replace('\\', '')]
            taken += 1
        lines += text
    lines += base[end:]
    if taken != len(names):
        raise SystemExit('splice: FAIL %d of %d touched nets found in %s' % (taken, len(names), patched))
    with open(out, 'w') as f:
        f.write('\n'.join(lines))
    print('splice: %d nets taken from the routing session' % taken)


if __name__ == '__main__':
    step, args = sys.argv[1], sys.argv[2:]
    {'patches': patches, 'victims': victims, 'splice': splice}[step](*args)
