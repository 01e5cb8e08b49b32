#!/usr/bin/env python3
"""Lists the wires beside given nets in a routed DEF.

Usage: wire_neighbours.py DEF NET...

For each net (named as the DEF writes it, with its escapes), the other nets
whose routed segments run parallel to it on the same layer within 0.7 um are
listed with the length they run beside it, followed by the count of its
crossings with segments on the layers just above and below and the nets that
make them. The DEF is read twice as a stream, and only the named nets'
segments are kept. A named net that has no routed segment is an error.
"""
import sys, collections
if len(sys.argv) < 3:
    sys.exit(__doc__)
deff, targets = sys.argv[1], sys.argv[2:]
units = 1000
def routes():
    innets = False; cur = None; buf = []
    with open(deff) as f:
        for line in f:
            if not innets:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    global units; units = int(line.split()[3])
                if line.startswith('NETS '): innets = True
                continue
            if line.startswith('END NETS'): return
            s = line.strip()
            if s.startswith('- '):
                cur = s.split()[1]; buf = [s]
            else:
                buf.append(s)
            if s.endswith(';') and cur:
                text = ' '.join(buf); cur2 = cur; cur = None
                k = text.find('+ ROUTED')
                if k >= 0: yield cur2, text[k+1:]
def segments(text):
    toks = text.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = None; last = None; i = 0; out = []
    while i < len(toks):
        t = toks[i]
        if t in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
            layer = toks[i+1]; last = None; i += 2; continue
        if t == 'RECT' or t == 'VIRTUAL':
            j = i + 1
            while toks[j] != ')': j += 1
            i = j + 1; continue
        if t == '(':
            x, y = toks[i+1], toks[i+2]; j = i + 3
            while toks[j] != ')': j += 1
            px = last[0] if x == '*' else int(x)
            py = last[1] if y == '*' else int(y)
            if last is not None and (px, py) != last and layer:
                out.append((layer, last[0], last[1], px, py))
            last = (px, py); i = j + 1; continue
        i += 1
    return out
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
def crossing(a, b):
    la, ax1, ay1, ax2, ay2 = a; lb, bx1, by1, bx2, by2 = b
    if la not in LAYERS or lb not in LAYERS or abs(LAYERS.index(la) - LAYERS.index(lb)) != 1: return 0
    if ay1 == ay2 and bx1 == bx2:
        return 1 if min(ax1, ax2) <= bx1 <= max(ax1, ax2) and min(by1, by2) <= ay1 <= max(by1, by2) else 0
    if ax1 == ax2 and by1 == by2:
        return 1 if min(bx1, bx2) <= ax1 <= max(bx1, bx2) and min(ay1, ay2) <= by1 <= max(ay1, ay2) else 0
    return 0
def overlap(a, b):
    la, ax1, ay1, ax2, ay2 = a; lb, bx1, by1, bx2, by2 = b
    if la != lb: return 0
    d = 0.7 * units
    if ay1 == ay2 and by1 == by2 and ay1 != by1 and abs(ay1 - by1) <= d:
        return max(0, min(max(ax1, ax2), max(bx1, bx2)) - max(min(ax1, ax2), min(bx1, bx2)))
    if ax1 == ax2 and bx1 == bx2 and ax1 != bx1 and abs(ax1 - bx1) <= d:
        return max(0, min(max(ay1, ay2), max(by1, by2)) - max(min(ay1, ay2), min(by1, by2)))
    return 0
tsegs = {}
for net, text in routes():
    if net in targets: tsegs[net] = segments(text)
boxes = {}
for t, ss in tsegs.items():
    xs = [v for s in ss for v in (s[1], s[3])]; ys = [v for s in ss for v in (s[2], s[4])]
    boxes[t] = (min(xs) - units, min(ys) - units, max(xs) + units, max(ys) + units)
found = {t: collections.Counter() for t in tsegs}
crossed = {t: collections.Counter() for t in tsegs}
for net, text in routes():
    if net in tsegs: continue
    segs = None
    for t, (x1, y1, x2, y2) in boxes.items():
        if segs is None:
            segs = segments(text)
        for o in segs:
            if max(o[1], o[3]) < x1 or min(o[1], o[3]) > x2 or max(o[2], o[4]) < y1 or min(o[2], o[4]) > y2: continue
            for s in tsegs[t]:
                found[t][net] += overlap(s, o)
                crossed[t][net] += crossing(s, o)
missing = [t for t in targets if not tsegs.get(t)]
if missing:
    sys.exit(f"{deff}: no routed segment for {' '.join(missing)}")
for t in targets:
    ss = tsegs.get(t, [])
    print(f"NET {t} routed {sum(abs(s[3]-s[1]) + abs(s[4]-s[2]) for s in ss)/units:.1f} um, segments {len(ss)}")
    for net, l in found.get(t, collections.Counter()).most_common(25):
        if l > 0: print(f"   {net} {l/units:.1f} um")
    c = crossed.get(t, collections.Counter())
    print(f"   crossings on adjacent layers: {sum(c.values())} by {len([n for n in c if c[n]])} nets")
    for net, n in c.most_common(1000000):
        if n > 0: print(f"   x {net} {n}")
