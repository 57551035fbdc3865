# Cell area by kind in chosen 10 um bins of a database, for the density analysis (run record Closure of
# the A-stepping, Density): openroad -python -no_splash -exit scripts/bin_kinds.py DB.odb X,Y [X,Y ...]
# Kinds by instance name (clkbuf*: tree buffers, clkload*: the tree builder's dummy loads, hold*: hold
# buffers, cabac_*: the flow's own clock buffers) and by master (flops, clock gates, taps, other buffers from repair, the rest as logic).
import odb, sys, collections
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock(); dbu = block.getDbUnitsPerMicron()
bins = [tuple(map(int, b.split(','))) for b in sys.argv[2:]]
def cat(inst):
    n = inst.getName(); m = inst.getMaster().getName()
    if n.startswith('clkbuf'): return 'clock tree'
    if n.startswith('clkload'): return 'clock dummy load'
    if n.startswith('cabac_'): return 'own clock buffer'
    if n.startswith('hold'): return 'hold buffer'
    if m.startswith(('SDF', 'DFF', 'ASYNC', 'DHL', 'DLL')): return 'flop'
    if m.startswith('ICG'): return 'clock gate'
    if m.startswith('TAP'): return 'tap'
    if m.startswith(('BUF', 'HB')): return 'buffer (repair)'
    return 'logic'
res = {b: collections.Counter() for b in bins}
for inst in block.getInsts():
    if inst.getMaster().isBlock(): continue
    bb = inst.getBBox()
    for (bx, by) in bins:
        x0, y0, x1, y1 = bx*dbu, by*dbu, (bx+10)*dbu, (by+10)*dbu
        ox = min(bb.xMax(), x1) - max(bb.xMin(), x0); oy = min(bb.yMax(), y1) - max(bb.yMin(), y0)
        if ox > 0 and oy > 0: res[(bx,by)][cat(inst)] += ox*oy/dbu/dbu
for b, c in res.items():
    print(b, "total %.1f um2:" % sum(c.values()), ", ".join("%s %.1f" % kv for kv in c.most_common()))
