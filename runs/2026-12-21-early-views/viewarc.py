# Analysis script of the early-views record: earliest and latest arrival at each output (tile_out.tcl)
# against the late view's clock-to-output arc at 4 fF.
import re,sys
def arcs(lib):
    t=open(lib).read()
    res={}
    for m in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}\n', t, re.S):
        name, body = m.group(1), m.group(2)
        tm = re.search(r'timing_type : rising_edge;\s*cell_rise\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}.*?cell_fall\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)', body, re.S)
        if not tm: continue
        def at(idx, vals, x=4.0):
            i=[float(v) for v in idx.split(',')]; v=[float(a) for a in vals.split(',')]
            for k in range(len(i)-1):
                if i[k]<=x<=i[k+1]: return v[k]+(v[k+1]-v[k])*(x-i[k])/(i[k+1]-i[k])
            return v[0]
        res[name]=(at(tm.group(1),tm.group(2)), at(tm.group(3),tm.group(4)))
    return res
a=arcs(sys.argv[1])
rows=[]
for l in open(sys.argv[2]):
    p=l.split()
    if len(p)<5 or p[1]=='none': continue
    n=p[0]; mn=float(p[1]); mx=float(p[3])
    if n not in a: continue
    v=max(a[n])
    rows.append((n,mn,mx,v))
import collections
g=collections.defaultdict(list)
for n,mn,mx,v in rows: g[re.sub(r'\[\d+\]$','',n)].append((mn-v,mx-v))
for k,L in sorted(g.items()):
    print("%-12s n=%3d  min-view %7.1f..%7.1f   max-view %7.1f..%7.1f"%(k,len(L),min(x[0] for x in L),max(x[0] for x in L),min(x[1] for x in L),max(x[1] for x in L)))
