# Density probe (run record Closure of the A-stepping, Density, seventh idea): in chosen 10 um bins of a
# routed database, the clock-tree buffers (clkbuf*) by master and by whether they drive a gated clock's
# sub-tree, the area that sizing every one of them down to BUFx2 and dropping every dummy load (clkload*)
# would free, and the bin's density with both, scaled from the density that check-utilization gives:
#   openroad -python -no_splash -exit scripts/tree_bins.py DB.odb X,Y:DENSITY [X,Y:DENSITY ...]
# Standard-cell area is counted as check-utilization counts it (no tap, fill or decap cells).
import odb, sys, collections
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock(); dbu = block.getDbUnitsPerMicron()
bufx2 = db.findMaster('BUFx2_ASAP7_75t_R')
if bufx2 is None: sys.exit("tree_bins: no BUFx2_ASAP7_75t_R in the database's libraries")
def area(m): return m.getWidth() * m.getHeight() / dbu / dbu
def counted(m):
    name = m.getName()
    return not (m.getType() in ('CORE_WELLTAP', 'CORE_SPACER') or name.startswith(('TAPCELL', 'FILLER', 'DECAP')))
for arg in sys.argv[2:]:
    where, density = arg.split(':'); bx, by = map(int, where.split(',')); density = float(density)
    x0, y0, x1, y1 = bx*dbu, by*dbu, (bx+10)*dbu, (by+10)*dbu
    masters = collections.Counter(); cells = save = loads = 0.0
    for inst in block.getInsts():
        m = inst.getMaster()
        if m.isBlock() or not counted(m): continue
        bb = inst.getBBox()
        ox = min(bb.xMax(), x1) - max(bb.xMin(), x0); oy = min(bb.yMax(), y1) - max(bb.yMin(), y0)
        if ox <= 0 or oy <= 0: continue
        part = ox * oy / dbu / dbu
        cells += part
        frac = part / area(m)
        name = inst.getName()
        if name.startswith('clkbuf'):
            nets = [it.getNet() for it in inst.getITerms() if it.getIoType() == 'OUTPUT' and it.getNet()]
            gated = bool(nets) and 'gated_clk' in nets[0].getName()
            masters[(m.getName(), 'gated' if gated else 'ungated')] += 1
            save += frac * (area(m) - area(bufx2))
        elif name.startswith('clkload'):
            loads += frac * area(m)
    if cells <= 0: sys.exit("tree_bins: no cells in bin %s" % where)
    best = density * (cells - save - loads) / cells
    print("bin (%d, %d): %.1f%%, %.1f um2 of cells; tree buffers %s; to BUFx2 frees %.1f um2, dummy loads %.1f um2; with both %.1f%%"
          % (bx, by, density, cells, ", ".join("%d %s %s" % (n, k[0], k[1]) for k, n in masters.most_common()), save, loads, best))
