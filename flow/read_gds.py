import klayout.db as kdb

# kit layer numbers: drawn on datatype 0, fill on 22
DRAWN = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
         "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
         "EdgeSeal": 39}
FILL = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

problems = []
layout = kdb.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    problems.append(f"read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    problems.append(f"top cells {', '.join(tops) or 'none'}, expected {design}")

empty = []
if not problems:
    top = layout.top_cell()
    wanted = [(name, number, 0) for name, number in DRAWN.items()]
    wanted += [(f"{name} fill", number, 22) for name, number in FILL.items()]
    for name, number, datatype in wanted:
        index = layout.find_layer(number, datatype)
        if index is None or top.bbox(index).empty():
            empty.append(name)
    if empty:
        problems.append(f"nothing on {', '.join(empty)}")

if problems:
    print(f"read-back: gds FAIL, {'; '.join(problems)}")
else:
    box = layout.top_cell().dbbox()
    print(f"read-back: gds pass, top cell {design}, {box.width():.0f} x {box.height():.0f} um, "
          f"{len(DRAWN)} drawn layers and {len(FILL)} fill layers present, {layout.cells()} cells")
