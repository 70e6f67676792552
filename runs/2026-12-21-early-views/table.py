# Hold slack at each tile pin, flat timing less the view-based timing, by port group, in ps:
# the table of the early-views record. Arguments: a label, a view file and a flat file, repeated.
import sys, re, collections
def load(f):
    d = {}
    for l in open(f):
        p = l.split()
        if len(p) != 4:
            sys.exit(f"unparsed line in {f}: {l.strip()}")
        d[p[0]] = p[1:]
    return d
sets = []
args = sys.argv[1:]
for i in range(0, len(args), 3):
    label, view, flat = args[i:i+3]
    v, f = load(view), load(flat)
    g = collections.defaultdict(list)
    for n, (d, h, s) in f.items():
        if n not in v:
            continue
        vh, vs = v[n][1], v[n][2]
        if 'none' in (h, vh):
            continue
        port = re.sub(r'\[\d+\]$', '', n.split('/')[-1])
        g[(d, port)].append(float(h) - float(vh))
    sets.append((label, g))
keys = sorted(set(k for _, g in sets for k in g))
print(".. list-table::\n   :header-rows: 1\n")
print("   * - pins\n" + "".join(f"     - {label}\n" for label, _ in sets), end="")
for k in keys:
    print(f"   * - ``{k[1]}`` ({k[0]})")
    for _, g in sets:
        L = g.get(k)
        print(f"     - {min(L):+.1f} to {max(L):+.1f}" if L else "     - none")
