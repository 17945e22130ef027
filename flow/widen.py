"""DEF edits of the clock-width stage (flow/widen.tcl runs each step).

clean SRC DST         make a DEF that OpenROAD wrote readable by its DEF reader
widen SRC DST         draw every tapered piece of the clock_double nets at the rule's width
victims DEF RPT BASE OUT
                      list the other nets that a clock net's new markers name (new: not in the report BASE)
count RPT BASE        print how many markers of RPT are not in BASE
fill DEF RPT BASE OUT fill each new marker on one clock net alone with a patch of that net
shift DEF ORIG RPT BASE OUT [fixed|all]
                      move the widened pieces near a new marker away from it (ORIG: the DEF before widening)
lift ORIG WIDE LEF OUT
                      draw each tapered piece that reaches a pad's pin on the pin's upper layer instead (ORIG: the DEF before widening)
flatten DEF OUT       copy with each clock-net segment also drawn as a patch, for the checks
patches DEF OUT       list the clock nets' patches as net, layer and box
hold DEF VICTIMS OUT  copy of the DEF with the victims' wiring removed, for the rerouting session
splice WIDE ROUTED VICTIMS OUT
                      the widened DEF with every net that the rerouting session changed taken from it, and its components if they changed
"""
import re
import sys

NDR = 'clock_double'
# Manufacturing grid of the kit's technology LEF, in DEF units (nm)
GRID = 5


def section(lines, name):
    """Index of the first and the END line of a DEF section."""
    start = next(i for i, s in enumerate(lines) if s.startswith(name + ' '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END ' + name))
    return start, end


def nets(lines):
    """Map each regular net's name to its list of lines, in file order."""
    start, end = section(lines, 'NETS')
    out = {}
    name = None
    for s in lines[start + 1:end]:
        if s.startswith('    - '):
            name = s.split()[1].replace('\\', '')
            out[name] = []
        out[name].append(s)
    return out


def special_nets(lines):
    start, end = section(lines, 'SPECIALNETS')
    return {s.split()[1].replace('\\', '') for s in lines[start + 1:end] if s.startswith('    - ')}


def ndr_nets(blocks):
    return {n for n, text in blocks.items() if any('NONDEFAULTRULE ' + NDR in s for s in text)}


def read(path):
    with open(path) as f:
        return f.read().split('\n')


def write(path, lines):
    with open(path, 'w') as f:
        f.write('\n'.join(lines))


def clean(src, dst):
    """Copy a DEF that OpenROAD wrote into one that its own DEF reader takes: it refuses the soft partial blockages that it writes."""
    write(dst, [s.replace('+ SOFT + PARTIAL', '+ PARTIAL') for s in read(src)])
    print('clean: %s' % dst)


def widen(src, dst):
    """Remove TAPER from the clock_double nets' wiring and widen their patches to the rule's width."""
    lines = read(src)
    widths = ndr_widths(lines)
    nstart, nend = section(lines, 'NETS')
    in_ndr = False
    counts = {'segments': 0, 'patches': 0, 'vias': 0}
    for i in range(nstart + 1, nend):
        s = lines[i]
        if s.startswith('    - '):
            in_ndr = False
        if 'NONDEFAULTRULE ' + NDR in s:
            in_ndr = True
        if not in_ndr or ' TAPER ' not in s:
            continue
        layer = re.search(r'(?:ROUTED|NEW) (\S+) TAPER', s).group(1)
        half = widths[layer] // 2
        m = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', s)
        if m:
            x1, y1, x2, y2 = map(int, m.groups())
            # A patch keeps its length and its side on the path; only its narrow side grows to the rule's width
            if x2 - x1 < 2 * half:
                x1, x2 = min(x1, -half), max(x2, half)
            if y2 - y1 < 2 * half:
                y1, y2 = min(y1, -half), max(y2, half)
            s = s[:m.start()] + 'RECT ( %d %d %d %d )' % (x1, y1, x2, y2) + s[m.end():]
            counts['patches'] += 1
        elif re.search(r'\) \(', s):
            counts['segments'] += 1
        else:
            counts['vias'] += 1
        lines[i] = s.replace(' TAPER ', ' ', 1)
    write(dst, lines)
    print('widen: %(segments)d segments, %(patches)d patches and %(vias)d via lines drawn at the rule\'s width' % counts)


def markers(path):
    """Markers of a detailed_route -output_drc or check_drc report: (type, nets, bbox text)."""
    out = []
    cur = None
    for s in open(path):
        if s.startswith('violation type:'):
            cur = [s.split(':', 1)[1].strip(), [], '']
            out.append(cur)
        elif 'srcs:' in s:
            # Nets by name; any other source (an instance's pin or obstruction) keeps its kind as a prefix
            cur[1] = [t.split(':', 1)[1].replace('\\', '') if t.startswith('net:') else t.replace('\\', '')
                      for t in s.split('srcs:')[1].split()]
        elif 'bbox' in s:
            cur[2] = s.strip()
    return out


def new_markers(rpt, base):
    """Markers of rpt that the unchanged layout's report base does not hold."""
    seen = {(k, tuple(n), b) for k, n, b in markers(base)}
    return [(k, n, b) for k, n, b in markers(rpt) if (k, tuple(n), b) not in seen]


def count(rpt, base):
    """Print how many markers of rpt the report base does not hold."""
    print(len(new_markers(rpt, base)))


def victims(def_path, rpt, base, out):
    """The regular nets other than the clock_double nets that the new markers name (supply nets and instances cannot be rerouted)."""
    lines = read(def_path)
    regular = nets(lines)
    clocks = ndr_nets(regular)
    found = set()
    pairs = 0
    for kind, names, box in new_markers(rpt, base):
        others = [n for n in names if n not in clocks and n in regular]
        found.update(others)
        if len(names) > 1 and all(n in clocks for n in names):
            pairs += 1
    with open(out, 'w') as f:
        f.write(''.join(n + '\n' for n in sorted(found)))
    print('victims: %d nets other than clock nets in the new markers, %d new markers between two clock nets'
          % (len(found), pairs))


def fill(def_path, rpt, base, out):
    """Fill each new marker that names one clock_double net alone, a gap between two of its own shapes, with a patch of that net.

    The patch is a square of the rule's width on the marker's layer (or the marker's box, where that is larger), centred on the gap, so that it overlaps the shapes on both sides instead of touching their corners.
    A patch of the gap's own size left Min Width markers where the gap lay between two corners (80 by 70 nm on Metal2 in widen-6), and a marker of zero height became a patch of no area, on which the rerouting session's router crashed (widen-6, widen-7).
    """
    lines = read(def_path)
    clocks = ndr_nets(nets(lines))
    widths = ndr_widths(lines)
    patches = {}
    for kind, names, box in new_markers(rpt, base):
        if len(names) != 1 or names[0] not in clocks:
            continue
        (x1, y1, x2, y2), layer = box_of(box)
        if layer not in widths:
            raise SystemExit('fill: the rule %s gives no width on %s' % (NDR, layer))
        half = widths[layer] // 2
        # Corners on the manufacturing grid (5 nm) that the shapes lie on
        cx = (x1 + x2) // 2 // GRID * GRID
        cy = (y1 + y2) // 2 // GRID * GRID
        left, right = min(x1, cx - half), max(x2, cx + half)
        bottom, top = min(y1, cy - half), max(y2, cy + half)
        patch = '      NEW %s ( %d %d ) RECT ( 0 0 %d %d )' % (layer, left, bottom, right - left, top - bottom)
        if patch not in patches.setdefault(names[0], []):
            patches[names[0]].append(patch)
    start, end = section(lines, 'NETS')
    name = None
    filled = 0
    for i in range(start + 1, end):
        s = lines[i]
        if s.startswith('    - '):
            name = s.split()[1].replace('\\', '')
        if name in patches and s.rstrip().endswith(';'):
            body = s.rstrip()[:-1].rstrip()
            lines[i] = '\n'.join([body] + patches[name][:-1] + [patches[name][-1] + ' ;'])
            filled += len(patches.pop(name))
    if patches:
        raise SystemExit('fill: nets not found: %s' % ', '.join(sorted(patches)[:3]))
    write(out, lines)
    print('fill: %d gaps of the clock nets filled' % filled)


def ndr_widths(lines):
    widths = {}
    start, end = section(lines, 'NONDEFAULTRULES')
    for s in lines[start:end]:
        m = re.match(r'\s+\+ LAYER (\S+) WIDTH (\d+)', s)
        if m:
            widths[m.group(1)] = int(m.group(2))
    return widths


def box_of(text):
    m = re.match(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)', text)
    return [int(round(float(v) * 1000)) for v in m.groups()[:4]], m.group(5)


def shift(def_path, orig_path, rpt, base, out, which='all'):
    """Move each widened piece of a clock net that lies near a new marker of that net by a quarter of the rule's width away from the marker.

    which = 'fixed' takes only the markers that name a clock net beside a supply net or an instance, which no rerouting can clear; 'all' takes every
    marker with a clock net and another source. The piece keeps the ground of the tapered piece that it replaces, so it still covers the vias and
    pins on the path's centre line. A piece beside a marker with an instance is drawn tapered again, as the router drew it."""
    lines = read(def_path)
    orig = nets(read(orig_path))
    widths = ndr_widths(lines)
    current = nets(lines)
    clocks = ndr_nets(current)
    near = {}
    for kind, names, text in new_markers(rpt, base):
        if len(names) < 2:
            continue
        if which == 'fixed' and all(n in current for n in names):
            continue
        box, layer = box_of(text)
        blocked = any(n.startswith('inst:') for n in names)
        for name in names:
            if name in clocks:
                near.setdefault(name, []).append((box, layer, blocked))
    start, end = section(lines, 'NETS')
    index = {}
    name = None
    for i in range(start + 1, end):
        if lines[i].startswith('    - '):
            name = lines[i].split()[1].replace('\\', '')
            index[name] = i
    moved = 0
    kept = 0
    for name, boxes in near.items():
        first = index[name]
        for k, old in enumerate(orig[name]):
            if ' TAPER ' not in old:
                continue
            s = lines[first + k]
            layer = re.search(r'(?:ROUTED|NEW) (\S+)', s).group(1)
            half = widths[layer] // 2
            quarter = half // 2
            pts = re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', s)
            rect = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', s)
            x0, y0 = int(pts[0][0]), int(pts[0][1])
            if rect:
                a, b, c, d = map(int, rect.groups())
                shape = [x0 + a, y0 + b, x0 + c, y0 + d]
                o = re.search(r'RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', old)
                oa, ob, oc, od = map(int, o.groups())
                grown_x = (a, c) != (oa, oc)
            elif len(pts) == 2:
                x1 = x0 if pts[1][0] == '*' else int(pts[1][0])
                y1 = y0 if pts[1][1] == '*' else int(pts[1][1])
                if (x0, y0) == (x1, y1):
                    continue
                shape = [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]
                grown_x = x0 == x1
            else:
                continue
            for box, mlayer, blocked in boxes:
                if mlayer != layer:
                    continue
                gap = max(box[0] - shape[2], shape[0] - box[2], box[1] - shape[3], shape[1] - box[3])
                if gap > 2 * half:
                    continue
                if blocked:
                    # A piece that meets an instance's own shapes (a pad's obstruction beside its pin) goes back to the router's taper
                    restored = old if s.rstrip().endswith(';') else old.rstrip().rstrip(';').rstrip()
                    lines[first + k] = restored
                    kept += 1
                    break
                if grown_x:
                    step = quarter if (box[0] + box[2]) < (shape[0] + shape[2]) else -quarter
                    if rect:
                        s = s[:rect.start()] + 'RECT ( %d %d %d %d )' % (a + step, b, c + step, d) + s[rect.end():]
                    else:
                        s = re.sub(r'\( %d ' % x0, '( %d ' % (x0 + step), s, count=1)
                else:
                    step = quarter if (box[1] + box[3]) < (shape[1] + shape[3]) else -quarter
                    if rect:
                        s = s[:rect.start()] + 'RECT ( %d %d %d %d )' % (a, b + step, c, d + step) + s[rect.end():]
                    else:
                        s = re.sub(r'\( (-?\d+) %d ' % y0, lambda m: '( %s %d ' % (m.group(1), y0 + step), s, count=1)
                lines[first + k] = s
                moved += 1
                break
    write(out, lines)
    print('shift: %d widened pieces moved away from %d new markers, %d left tapered beside an instance' % (moved, sum(len(b) for b in near.values()), kept))


def pad_pins(lef_path):
    """Each pad master's pin shapes from the pad LEF: {master: {pin: [(layer, x1, y1, x2, y2)]}} in database units, and each master's size."""
    pins, sizes = {}, {}
    master = pin = layer = None
    for s in open(lef_path):
        t = s.split()
        if not t:
            continue
        if t[0] == 'MACRO':
            master, pin = t[1], None
            pins[master] = {}
        elif t[0] == 'SIZE' and master:
            sizes[master] = (int(round(float(t[1]) * 1000)), int(round(float(t[3]) * 1000)))
        elif t[0] == 'PIN' and master:
            pin = t[1]
            pins[master].setdefault(pin, [])
        elif t[0] in ('OBS', 'END') and len(t) > 1 and t[1] == pin:
            pin = None
        elif t[0] == 'OBS':
            pin = None
        elif t[0] == 'LAYER':
            layer = t[1]
        elif t[0] == 'RECT' and pin:
            pins[master][pin].append((layer,) + tuple(int(round(float(v) * 1000)) for v in t[1:5]))
    return pins, sizes


def place(box, origin, orient, size):
    """A master's box (x1, y1, x2, y2) placed at a DEF origin and orientation."""
    (px, py), (w, h) = origin, size
    x1, y1, x2, y2 = box
    maps = {'N': lambda x, y: (x, y), 'S': lambda x, y: (w - x, h - y), 'FN': lambda x, y: (w - x, y),
            'FS': lambda x, y: (x, h - y), 'W': lambda x, y: (h - y, x), 'E': lambda x, y: (y, w - x),
            'FW': lambda x, y: (y, x), 'FE': lambda x, y: (h - y, w - x)}
    (ax, ay), (bx, by) = maps[orient](x1, y1), maps[orient](x2, y2)
    return (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))


def lift(orig_path, wide_path, lef_path, out):
    """Draw each tapered segment of a clock net that ends on a pad's pin on the layer above, where the pin has a shape too.

    The pad's obstruction on the pin's lower layer leaves no room beside the pin for the rule's width; the router drew the trunk of one clock net
    (core_clk_core) onto the pin's upper shape at full width. The lifted segment runs from the centre of the upper shape to the segment's other end,
    where a via takes it down to the rest of the path; it stays one DEF line, so the later steps find each line where the unchanged DEF has it."""
    orig_lines = read(orig_path)
    lines = read(wide_path)
    pins, sizes = pad_pins(lef_path)
    layers = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
    vias = {}
    for s in lines:
        m = re.search(r'NEW (Metal\d) \( -?\d+ -?\d+ \) (Via\d\w*)', s)
        if m:
            vias.setdefault(m.group(1), m.group(2))
    comps = {}
    cstart, cend = section(lines, 'COMPONENTS')
    for s in lines[cstart + 1:cend]:
        m = re.match(r'\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)', s)
        if m and m.group(2) in pins:
            comps[m.group(1).replace('\\', '')] = (m.group(2), (int(m.group(3)), int(m.group(4))), m.group(5))
    orig = nets(orig_lines)
    start, end = section(lines, 'NETS')
    index = {}
    for i in range(start + 1, end):
        if lines[i].startswith('    - '):
            index[lines[i].split()[1].replace('\\', '')] = i
    widths = ndr_widths(lines)
    lifted = 0
    for name in ndr_nets(orig):
        header = ' '.join(orig[name][:1])
        shapes = []
        for inst, term in re.findall(r'\( (\S+) (\S+) \)', header):
            inst = inst.replace('\\', '')
            if inst in comps:
                master, origin, orient = comps[inst]
                for layer, *box in pins[master].get(term, []):
                    shapes.append((layer, place(box, origin, orient, sizes[master])))
        if not shapes:
            continue
        for k, old in enumerate(orig[name]):
            m = re.search(r'(ROUTED|NEW) (\S+) TAPER \( (-?\d+) (-?\d+)(?: \d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: \d+)? \)', old)
            if not m:
                continue
            keyword, layer = m.group(1), m.group(2)
            x0, y0 = int(m.group(3)), int(m.group(4))
            x1 = x0 if m.group(5) == '*' else int(m.group(5))
            y1 = y0 if m.group(6) == '*' else int(m.group(6))
            upper = layers[layers.index(layer) + 1]
            for (px0, py0, px1, py1) in (b for l, b in shapes if l == layer):
                # The end on the pin, and the other end that joins the path
                if px0 <= x0 <= px1 and py0 <= y0 <= py1:
                    (ex, ey), (jx, jy) = (x0, y0), (x1, y1)
                elif px0 <= x1 <= px1 and py0 <= y1 <= py1:
                    (ex, ey), (jx, jy) = (x1, y1), (x0, y0)
                else:
                    continue
                # The pin's shapes on the layer above that overlap the shape that the segment ends on
                tops = [b for l, b in shapes if l == upper and b[0] <= px1 and b[2] >= px0 and b[1] <= py1 and b[3] >= py0]
                if not tops:
                    continue
                tx0, ty0, tx1, ty1 = min(tops, key=lambda b: abs((b[0] + b[2]) // 2 - ex) + abs((b[1] + b[3]) // 2 - ey))
                # The lifted segment starts at the centre of the upper shape, along the segment's own axis
                if ex == jx:
                    sx, sy = ex, (ty0 + ty1) // 2
                else:
                    sx, sy = (tx0 + tx1) // 2, ey
                half = widths[upper] // 2
                end_point = '( * %d %d )' % (jy, half) if sx == jx else '( %d * %d )' % (jx, half)
                s = '      %s %s ( %d %d %d ) %s %s' % ('+ ROUTED' if keyword == 'ROUTED' else 'NEW', upper, sx, sy, half, end_point, vias[layer])
                line = lines[index[name] + k]
                if line.rstrip().endswith(';'):
                    s += ' ;'
                lines[index[name] + k] = s
                lifted += 1
                break
    write(out, lines)
    print('lift: %d tapered pieces at pad pins drawn on the layer above' % lifted)


def flatten(def_path, out):
    """Copy of the DEF in which every segment of a clock_double net also stands as a patch (RECT) of its full width and extension.

    The router's checker passes a non-default-rule net's pieces inside its taper boxes; as patches they are judged like any shape, as sign-off judges them."""
    lines = read(def_path)
    widths = ndr_widths(lines)
    start, end = section(lines, 'NETS')
    ndr = False
    added = 0
    for i in range(start + 1, end):
        s = lines[i]
        if s.startswith('    - '):
            ndr = False
        if 'NONDEFAULTRULE ' + NDR in s:
            ndr = True
        if not ndr or ' TAPER ' in s or 'RECT' in s:
            continue
        m = re.search(r'(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: (\d+))? \) \( (-?\d+|\*) (-?\d+|\*)(?: (\d+))? \)', s)
        if not m:
            continue
        layer = m.group(1)
        half = widths[layer] // 2
        x1, y1 = int(m.group(2)), int(m.group(3))
        e1 = int(m.group(4)) if m.group(4) else half
        x2 = x1 if m.group(5) == '*' else int(m.group(5))
        y2 = y1 if m.group(6) == '*' else int(m.group(6))
        e2 = int(m.group(7)) if m.group(7) else half
        if (x1, y1) == (x2, y2):
            continue
        if y1 == y2:
            lo, hi = (x1 - e1, x2 + e2) if x1 < x2 else (x2 - e2, x1 + e1)
            box = (lo - x1, -half, hi - x1, half)
        else:
            lo, hi = (y1 - e1, y2 + e2) if y1 < y2 else (y2 - e2, y1 + e1)
            box = (-half, lo - y1, half, hi - y1)
        patch = '      NEW %s ( %d %d ) RECT ( %d %d %d %d )' % ((layer, x1, y1) + box)
        body = s.rstrip()
        if body.endswith(';'):
            lines[i] = body[:-1].rstrip() + '\n' + patch + ' ;'
        else:
            lines[i] = s + '\n' + patch
        added += 1
    write(out, lines)
    print('flatten: %d segments of the clock nets also drawn as patches' % added)


def patches(def_path, out):
    """List the patches (RECT) of the clock_double nets as net (as the DEF writes it), layer and box, for the session that holds those nets as special wiring."""
    lines = read(def_path)
    start, end = section(lines, 'NETS')
    name = None
    ndr = False
    rows = []
    for s in lines[start + 1:end]:
        if s.startswith('    - '):
            name = s.split()[1]
            ndr = False
        if 'NONDEFAULTRULE ' + NDR in s:
            ndr = True
        m = re.search(r'(?:ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', s)
        if ndr and m:
            layer = m.group(1)
            x, y, a, b, c, d = map(int, m.groups()[1:])
            rows.append('%s %s %d %d %d %d\n' % (name, layer, x + a, y + b, x + c, y + d))
    with open(out, 'w') as f:
        f.write(''.join(rows))
    print('patches: %d patches of the clock nets' % len(rows))


def hold(def_path, victims_path, out):
    """The DEF with the victims' wiring removed (their connections stay)."""
    lines = read(def_path)
    names = set(open(victims_path).read().split())
    start, end = section(lines, 'NETS')
    keep = lines[:start + 1]
    name = None
    routed = False
    removed = 0
    for s in lines[start + 1:end]:
        if s.startswith('    - '):
            name = s.split()[1].replace('\\', '')
            routed = False
        if name in names:
            if s.lstrip().startswith('+ ROUTED'):
                routed = True
                removed += 1
            if routed:
                if s.rstrip().endswith(';'):
                    keep.append('      ;')
                continue
        keep.append(s)
    keep += lines[end:]
    write(out, keep)
    print('hold: wiring of %d nets removed' % removed)


def splice(wide, routed, victims_path, out):
    """The widened DEF with each regular net that the rerouting session changed taken from that session."""
    base = read(wide)
    new = read(routed)
    held = ndr_nets(nets(base))
    new_nets = nets(new)
    names = set(open(victims_path).read().split())
    vstart, vend = section(base, 'VIAS')
    nvstart, nvend = section(new, 'VIAS')
    cstart, cend = section(base, 'COMPONENTS')
    ncstart, ncend = section(new, 'COMPONENTS')
    start, end = section(base, 'NETS')
    # The components too, where the session put diodes on a net over an antenna ratio and placed the fillers again
    components = base[cstart:cend] != new[ncstart:ncend]
    if components:
        lines = base[:vstart] + new[nvstart:nvend] + base[vend:cstart] + new[ncstart:ncend] + base[cend:start + 1]
    else:
        lines = base[:vstart] + new[nvstart:nvend] + base[vend:start + 1]
    changed = 0
    missing = [n for n in names if n not in new_nets]
    if missing:
        raise SystemExit('splice: %d victims missing from the routed DEF, first %s' % (len(missing), missing[0]))
    for name, text in nets(base).items():
        if name not in held and name in new_nets and new_nets[name] != text:
            text = new_nets[name]
            changed += 1
        lines += text
    lines += base[end:]
    write(out, lines)
    print('splice: %d nets taken from the rerouting session (%d victims)%s'
          % (changed, len(names), ', components taken from it' if components else ''))


if __name__ == '__main__':
    step, args = sys.argv[1], sys.argv[2:]
    {'clean': clean, 'lift': lift, 'flatten': flatten, 'widen': widen, 'count': count, 'shift': shift, 'patches': patches, 'victims': victims, 'fill': fill, 'hold': hold, 'splice': splice}[step](*args)
