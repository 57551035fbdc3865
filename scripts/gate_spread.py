"""Spread of each clock gate's flops in a database (density trial dens-6, run record Closure of the
A-stepping, Density): openroad -python -no_splash -exit scripts/gate_spread.py DB.odb
"""
import odb, sys, statistics
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock(); dbu = block.getDbUnitsPerMicron()
ws, hs = [], []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith('ICG'): continue
    out = [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet()]
    if not out: continue
    seen, todo, flops = set(), [out[0]], []
    while todo:
        net = todo.pop()
        if net.getName() in seen: continue
        seen.add(net.getName())
        for it in net.getITerms():
            s = it.getInst()
            if s == inst or not it.isInputSignal() and not it.getMTerm().getSigType() == 'CLOCK': pass
            m = s.getMaster()
            if m.isSequential() and s != inst: flops.append(s)
            elif s != inst and m.getName().startswith(('BUF','CLKBUF')) and it.isInputSignal():
                for o in s.getITerms():
                    if o.isOutputSignal() and o.getNet(): todo.append(o.getNet())
    if not flops: continue
    xs = [f.getLocation()[0]/dbu for f in flops]; ys = [f.getLocation()[1]/dbu for f in flops]
    ws.append(max(xs)-min(xs)); hs.append(max(ys)-min(ys))
print("gates %d, flop spread width median %.1f max %.1f um, height median %.1f max %.1f um" % (len(ws), statistics.median(ws), max(ws), statistics.median(hs), max(hs)))
