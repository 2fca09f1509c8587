# nextpnr-ecp5 --pre-place script: keep each MAC beside its PHY bank; the
# pads and clock cells are placed already
REGIONS = (
    ("mac0", 1, 26, 30, 56, ("mac[0].",)),
    ("mac1", 1, 6, 30, 50, ("mac[1].",)),
    ("mac2", 96, 26, 125, 56, ("mac[2].",)),
    ("mac3", 96, 6, 125, 50, ("mac[3].",)),
)
FIXED = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL")

for name, x0, y0, x1, y1, _ in REGIONS:
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {}
for cell_name, cell in ctx.cells:
    if cell.type in FIXED:
        continue
    for name, _, _, _, _, prefixes in REGIONS:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] = counts.get(name, 0) + 1
            break
print("floorplan: " + ", ".join(f"{name} {count} cells" for name, count in sorted(counts.items())))
