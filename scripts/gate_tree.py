# The clock sub-tree under one clock gate: each net with its load count and the span of its loads,
# and each buffer or inverter on it (run record Closure of the A-stepping, Density):
# openroad -python -no_splash -exit scripts/gate_tree.py DB.odb GATE_INSTANCE
import odb, sys
db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
name = sys.argv[2]
inst = block.findInst(name)
def show(net, depth):
    loads=[it for it in net.getITerms() if not it.isOutputSignal()]
    xs=[it.getInst().getLocation()[0]/1000 for it in loads]; ys=[it.getInst().getLocation()[1]/1000 for it in loads]
    print("  "*depth + f"{net.getName()[:60]} loads {len(loads)} span {min(xs):.1f}-{max(xs):.1f} x {min(ys):.1f}-{max(ys):.1f}")
    for it in loads:
        i=it.getInst(); m=i.getMaster().getName()
        if m.startswith(("BUF","INV")):
            print("  "*depth + f" - {i.getName()} {m} in={it.getMTerm().getName()}")
            for o in i.getITerms():
                if o.isOutputSignal() and o.getNet(): show(o.getNet(), depth+1)
out=[it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
show(out,0)
