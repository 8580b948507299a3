import bisect
import collections
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

gds_path, top_name, report_dir = sys.argv[1:4]
parts = [argument.split("=", 1) for argument in sys.argv[4:]]

# metal and cut layers of the deck, by name as the rules spell them
LAYERS = {"M1": (19, 0), "M2": (20, 0), "V1": (21, 0), "V0": (18, 0)}
LAYERS |= {f"M{n}": (10 * n, 0) for n in range(3, 10)} | {f"V{n}": (10 * n + 5, 0) for n in range(2, 10)}
LATCHUP = "ACTIVE.LUP.1"


def rule_name(category):
    name = category.name()
    # the deck writes M1.S.2 under a blank name and a few rules with their text run on
    if not name.strip():
        return category.description.split(" :")[0].strip()
    return re.split(r"(?<=\d)(?=[A-Z])", name)[0] if len(name) > 30 else name


def value_box(value):
    for test, get in (("is_edge_pair", "edge_pair"), ("is_polygon", "polygon"), ("is_box", "box"), ("is_edge", "edge")):
        if getattr(value, test)():
            return getattr(value, get)().bbox()
    return None


def items(path):
    report = rdb.ReportDatabase("")
    report.load(path)
    cells = {cell.rdb_id(): cell.name() for cell in report.each_cell()}
    for category in report.each_category():
        for item in report.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                box = value_box(value)
                if box is not None:
                    yield rule_name(category), cells[item.cell_id()], box


def run_status(path):
    # /usr/bin/time opens its file at the start and writes its own line ahead of the figures
    # when the command fails or is killed
    lines = open(path).read().split("\n") if os.path.exists(path) else []
    numbers = [line.split() for line in lines if re.fullmatch(r"[\d.]+ \d+ \d+", line.strip())]
    if not numbers:
        return None, "did not finish"
    seconds, kilobytes, status = float(numbers[-1][0]), int(numbers[-1][1]), int(numbers[-1][2])
    signal = re.search(r"terminated by signal (\d+)", "\n".join(lines))
    if signal:
        return (seconds, kilobytes), f"killed by signal {signal.group(1)}"
    if status != 0:
        return (seconds, kilobytes), f"klayout exit status {status}"
    return (seconds, kilobytes), None


layout = db.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
dbu = layout.dbu
die = top.dbbox()
die_area = die.width() * die.height()


def key(box):
    return (round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))


# markers of every window that finished
markers = collections.defaultdict(list)
part_of = {}
covered = collections.Counter()
windows_run = collections.defaultdict(list)
figures = collections.defaultdict(list)
failures = []
window_count = collections.Counter()
for part, windows_path in parts:
    for line in open(windows_path):
        name, core, _ = line.split()
        window_count[part] += 1
        x0, y0, x1, y1 = map(float, core.split(","))
        path = f"{report_dir}/{part}_{name}.lyrdb"
        usage, failure = run_status(f"{report_dir}/{part}_{name}.time")
        if usage:
            figures[part].append(usage)
        if failure is None and not os.path.exists(path):
            failure = "no report"
        if failure:
            failures.append((part, name, core, failure))
            continue
        core_box = db.DBox(x0, y0, x1, y1)
        covered[part] += core_box.area()
        windows_run[part].append(core_box)
        for rule, _, box in items(path):
            # a latch-up marker can be larger than a window, so it is counted in every window it overlaps
            if rule == LATCHUP:
                if box.overlaps(core_box):
                    markers[rule].append(box & core_box)
                    part_of[rule] = part
                continue

            # any other marker is counted in the one window that holds its centre
            centre = box.center()
            inside_x = x0 <= centre.x < x1 or (x1 >= die.right and centre.x == x1)
            inside_y = y0 <= centre.y < y1 or (y1 >= die.top and centre.y == y1)
            if inside_x and inside_y:
                markers[rule].append(box)
                part_of[rule] = part

# area, time and memory of each part
print("part\twindows\tfinished\tcovered_um2\tof_die\twindow_hours\tlongest_min\tpeak_gb")
for part, _ in parts:
    seconds = [usage[0] for usage in figures[part]]
    peak = max((usage[1] for usage in figures[part]), default=0) / 1024 / 1024
    finished = window_count[part] - sum(1 for failure in failures if failure[0] == part)
    print(f"{part}\t{window_count[part]}\t{finished}\t{covered[part]:.0f}\t{100 * covered[part] / die_area:.1f}%\t"
          f"{sum(seconds) / 3600:.2f}\t{max(seconds, default=0) / 60:.1f}\t{peak:.2f}")
lone_usage, _ = run_status(f"{report_dir}/lone.time")
if lone_usage:
    print(f"lone cells\t1\t1\t\t\t{lone_usage[0] / 3600:.2f}\t{lone_usage[0] / 60:.1f}\t{lone_usage[1] / 1024 / 1024:.2f}")
for part, name, core, failure in failures:
    print(f"NOT COVERED\t{part}\t{name}\t{core}\t{failure}")
print()

# markers that a master shows alone, placed as in the die
lone_layout = db.Layout()
lone_layout.read(f"{report_dir}/lone_cells.gds")
lone_places = [(instance.cell.name, instance.dbbox(), instance.dcplx_trans.inverted())
               for instance in lone_layout.top_cell().each_inst()]
lone = collections.defaultdict(lambda: collections.defaultdict(list))
for rule, cell, box in items(f"{report_dir}/lone.lyrdb"):
    # a marker held in a master's own cell is already in that master's frame
    if cell != lone_layout.top_cell().name:
        lone[rule][cell].append(box)
        continue
    for master, place, back in lone_places:
        if place.contains(box.center()):
            lone[rule][master].append(back * box)
            break
wanted = {master for masters in lone.values() for master in masters}
placements = collections.defaultdict(list)
for instance in top.each_inst():
    if instance.cell.name in wanted:
        for trans in instance.cell_inst.each_cplx_trans():
            placements[instance.cell.name].append(
                db.DCplxTrans(trans.mag, trans.angle, trans.is_mirror(), trans.disp.x * dbu, trans.disp.y * dbu))

# routing: shapes drawn in the top cell and the router's via cells
via_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")]
routing = {}
for name, (number, datatype) in LAYERS.items():
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is not None:
        region.insert(top.shapes(index))
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(via_cells)
        region.insert(shapes)
    routing[name] = region

# markers left over, by the instances that hold them
left = {}
for rule, boxes in markers.items():
    expected = set()
    for master, lone_boxes in lone.get(rule, {}).items():
        for trans in placements.get(master, []):
            expected.update(key(trans * box) for box in lone_boxes)
    left[rule] = [box for box in boxes if key(box) not in expected]

buckets = collections.defaultdict(list)
for rule, boxes in left.items():
    for number, box in enumerate(boxes):
        centre = box.center()
        buckets[(int(centre.x), int(centre.y))].append((rule, number, centre, box))


rows = collections.defaultdict(lambda: collections.defaultdict(list))
for part, windows in windows_run.items():
    for window in sorted(windows, key=lambda window: window.left):
        rows[part][(window.bottom, window.top)].append(window)


def counted(part, centre):
    for (bottom, top_edge), windows in rows[part].items():
        if bottom <= centre.y < top_edge:
            place = bisect.bisect_right([window.left for window in windows], centre.x) - 1
            return place >= 0 and centre.x < windows[place].right
    return False


instances_in = collections.defaultdict(collections.Counter)
groups = collections.defaultdict(set)
for instance in top.each_inst():
    bbox = instance.dbbox()
    master = instance.cell.name
    for part in windows_run:
        if counted(part, bbox.center()):
            instances_in[part][master] += 1
    for x in range(int(bbox.left), int(bbox.right) + 1):
        for y in range(int(bbox.bottom), int(bbox.top) + 1):
            for rule, number, centre, box in buckets.get((x, y), []):
                if bbox.contains(centre):
                    groups[(rule, master, key(instance.dcplx_trans.inverted() * box))].add(number)

every = collections.defaultdict(set)
every_masters = collections.defaultdict(set)
for (rule, master, _), numbers in groups.items():
    if len(numbers) == instances_in[part_of[rule]][master]:
        every[rule] |= numbers
        every_masters[rule].add(master)

listing = open(f"{report_dir}/routing_markers.txt", "w")
print("rule\tpart\tmarkers\talone\tevery_instance\tcells\trouting\tmasters")
for rule in sorted(markers):
    boxes = markers[rule]
    rest = [box for number, box in enumerate(left[rule]) if number not in every[rule]]
    names = set(re.findall(r"\b[MV]\d\b", rule))
    touching = 0
    if names and rest:
        rest_region = db.Region()
        rest_region.merged_semantics = False
        for box in rest:
            rest_region.insert(db.Box(key(box)[0] - 1, key(box)[1] - 1, key(box)[2] + 1, key(box)[3] + 1))
        wires = db.Region()
        for name in names:
            wires += routing[name]
        touched = rest_region.interacting(wires)
        touching = touched.count()
        for box in touched.each():
            listing.write(f"{rule} {box.to_dtype(dbu)}\n")
    masters = sorted(set(lone.get(rule, {})) & set(placements)) + sorted(every_masters[rule])
    alone = len(boxes) - len(left[rule])
    print(f"{rule}\t{part_of[rule]}\t{len(boxes)}\t{alone}\t{len(every[rule])}\t{len(rest) - touching}\t{touching}\t{' '.join(masters)}")

if failures:
    print(f"{len(failures)} windows failed or did not finish, so their area is not covered", file=sys.stderr)
    sys.exit(1)
