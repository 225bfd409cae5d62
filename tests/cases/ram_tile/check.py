# Fails when a flip-flop on a reset of more than 200 loads shares a tile
# with a LUT RAM.
from collections import defaultdict

loads = defaultdict(int)
tiles = defaultdict(list)
for name, cell in ctx.cells:
    if cell.type == 'TRELLIS_FF' and 'LSR' in cell.ports and cell.ports['LSR'].net is not None:
        loads[cell.ports['LSR'].net.name] += 1
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        tiles[(loc.x, loc.y)].append((name, cell))

shared = 0
for tile, cells in tiles.items():
    if not any(c.type == 'TRELLIS_COMB' and c.ports['WRE'].net is not None
               for _, c in cells if 'WRE' in c.ports):
        continue
    for name, cell in cells:
        if cell.type == 'TRELLIS_FF' and 'LSR' in cell.ports and cell.ports['LSR'].net is not None \
                and loads[cell.ports['LSR'].net.name] > 200:
            shared += 1
print(f'check: {shared} flip-flops of a big reset in LUT RAM tiles')
if shared:
    raise SystemExit(1)
