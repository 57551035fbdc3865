# Where the B-stepping's ECO put its cells, by 10 um bin (die grid, as check-utilization's), for the
# spreading step's reserve (flow/spread.tcl; run record Release 1.2, Density):
#   openroad -python -no_splash -exit scripts/eco_bins.py A.odb B.odb RESERVE_OUT
#   openroad -python -no_splash -exit scripts/eco_bins.py predict A.odb RESERVE
# The first form reads the A-stepping's and the B-stepping's final databases. A cell is the ECO's when its name is
# only in B, and a resized cell counts its change of area; cells only in A (none is expected) count
# against their bins. Prints the ten bins that gained most and the totals by kind (hold*: hold
# buffers, the rest by master), and writes RESERVE_OUT: a header, then 'column row um2' for each bin
# that gained area, in the order of the die grid. The second form predicts the B-stepping's densest bins
# from an A-stepping's database and a reserve: each bin's standard and tap cells plus its reserve over
# its rows less hard blockages, bins under a quarter free left out, as check-utilization counts. Both
# fail on a missing database, a read with no cells or an unreadable reserve line.
import collections, odb, sys

def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit("eco_bins: cannot read %s" % path)
    return db.getChip().getBlock()

if len(sys.argv) != 4:
    sys.exit("eco_bins: A.odb B.odb RESERVE_OUT, or predict A.odb RESERVE")
PREDICT = sys.argv[1] == 'predict'
if PREDICT:
    a = load(sys.argv[2])
    b = a
else:
    a, b = load(sys.argv[1]), load(sys.argv[2])
dbu = b.getDbUnitsPerMicron()
BIN = 10 * dbu

def cells(block):
    found = {}
    for inst in block.getInsts():
        m = inst.getMaster()
        if m.isBlock() or m.getName().startswith(('TAPCELL', 'FILLER', 'DECAP')) or m.getType() in ('CORE_WELLTAP', 'CORE_SPACER'):
            continue
        found[inst.getName()] = inst
    return found

def add(grid, box, sign):
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    for r in range(y0 // BIN, (y1 - 1) // BIN + 1):
        dy = min(y1, (r + 1) * BIN) - max(y0, r * BIN)
        for c in range(x0 // BIN, (x1 - 1) // BIN + 1):
            dx = min(x1, (c + 1) * BIN) - max(x0, c * BIN)
            if dx > 0 and dy > 0:
                grid[(c, r)] += sign * dx * dy / float(dbu * dbu)

def kind(inst):
    n, m = inst.getName(), inst.getMaster().getName()
    if n.startswith('hold'):
        return 'hold buffer'
    if m.startswith(('BUF', 'HB')):
        return 'buffer'
    return 'other'

def predict():
    reserve = collections.Counter()
    with open(sys.argv[3]) as stream:
        for line in stream:
            line = line.split('#')[0].split()
            if not line:
                continue
            if len(line) != 3:
                sys.exit("eco_bins: cannot read %r in %s" % (' '.join(line), sys.argv[3]))
            reserve[(int(line[0]), int(line[1]))] += float(line[2])
    if not reserve:
        sys.exit("eco_bins: %s holds no bins" % sys.argv[3])
    free, used = collections.Counter(), collections.Counter()
    hard = [bl.getBBox() for bl in a.getBlockages() if not bl.isSoft()]
    for row in a.getRows():
        box = row.getBBox()
        add(free, box, 1)
        for h in hard:
            x0, y0 = max(h.xMin(), box.xMin()), max(h.yMin(), box.yMin())
            x1, y1 = min(h.xMax(), box.xMax()), min(h.yMax(), box.yMax())
            if x1 > x0 and y1 > y0:
                add(free, odb.Rect(x0, y0, x1, y1), -1)
    count = 0
    for inst in a.getInsts():
        m = inst.getMaster()
        if m.isBlock() or m.getType() == 'CORE_SPACER' or m.getName().startswith(('FILLER', 'DECAP')):
            continue
        add(used, inst.getBBox(), 1)
        count += 1
    if not count:
        sys.exit("eco_bins: the database holds no cells")
    rows = []
    for key, room in free.items():
        if room < 25.0:
            continue
        placed = used[key]
        rows.append((100.0 * (placed + reserve[key]) / room, 100.0 * placed / room, key))
    rows.sort(reverse=True)
    over = [r for r in rows if r[0] > 70.0]
    print("eco_bins: predicted B-stepping densest bin %.1f%% at (%d, %d) um (A %.1f%% there); %d bins over 70%%; A's densest %.1f%%"
          % (rows[0][0], rows[0][2][0] * 10, rows[0][2][1] * 10, rows[0][1], len(over), max(r[1] for r in rows)))
    for predicted, placed, (c, r) in rows[:10]:
        print("eco_bins: bin (%d, %d) um: A %.1f%%, predicted %.1f%%" % (c * 10, r * 10, placed, predicted))
    sys.exit(0)

if PREDICT:
    predict()
ca, cb = cells(a), cells(b)
if not ca or not cb:
    sys.exit("eco_bins: a database holds no cells")
grid = collections.Counter()
kinds = collections.Counter()
added = resized = removed = 0
for name, inst in cb.items():
    old = ca.get(name)
    if old is None:
        add(grid, inst.getBBox(), 1)
        kinds[kind(inst)] += 1
        added += 1
    elif old.getMaster().getWidth() != inst.getMaster().getWidth():
        add(grid, inst.getBBox(), 1)
        add(grid, old.getBBox(), -1)
        resized += 1
for name, inst in ca.items():
    if name not in cb:
        add(grid, inst.getBBox(), -1)
        removed += 1
print("eco_bins: %d cells added (%s), %d resized, %d removed; %.1f um2 net in %d bins"
      % (added, ", ".join("%s %d" % kv for kv in kinds.most_common()), resized, removed,
         sum(grid.values()), sum(1 for v in grid.values() if v > 0)))
for (c, r), area in sorted(grid.items(), key=lambda kv: -kv[1])[:10]:
    print("eco_bins: bin (%d, %d) um +%.2f um2" % (c * 10, r * 10, area))
with open(sys.argv[3], 'w') as out:
    out.write("# Generated by scripts/eco_bins.py from release 1.1's A-stepping (eco) and B-stepping (b)\n"
              "# final databases: area in um2 that the B-stepping's ECO added to each 10 um bin of the die grid,\n"
              "# as 'column row um2' (column and row count bins from the die's origin). Read by flow/spread.tcl.\n")
    for (c, r) in sorted(grid, key=lambda k: (k[1], k[0])):
        if grid[(c, r)] > 0.005:
            out.write("%d %d %.2f\n" % (c, r, grid[(c, r)]))
