# Puts reset flip-flops, alone or with the LUT that feeds them, into free
# sites of the LUT RAM's tile, which the placer's tile check allows.
ram_tile = None
for name, cell in ctx.cells:
    if cell.type == 'TRELLIS_COMB' and 'WRE' in cell.ports and cell.ports['WRE'].net is not None:
        loc = ctx.getBelLocation(cell.bel)
        ram_tile = (loc.x, loc.y)
        break
assert ram_tile is not None, 'no LUT RAM placed'

free = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if (loc.x, loc.y) == ram_tile and ctx.checkBelAvail(bel):
        free[loc.z] = bel

cell_at = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        cell_at[str(cell.bel)] = cell


def try_group(group, z):
    """Bind each (offset, cell) at z + offset; keep it if the tile accepts it."""
    if any(z + offset not in free for offset, _ in group):
        return False
    old = [(cell, cell.bel) for _, cell in group]
    for cell, bel in old:
        ctx.unbindBel(bel)
    for offset, cell in group:
        ctx.bindBel(free[z + offset], cell, STRENGTH_STRONG)
    if all(ctx.isBelLocationValid(free[z + offset], False) for offset, _ in group):
        for offset, _ in group:
            del free[z + offset]
        return True
    for offset, _ in group:
        ctx.unbindBel(free[z + offset])
    for cell, bel in old:
        ctx.bindBel(bel, cell, STRENGTH_STRONG)
    return False


planted = 0
for name, cell in list(ctx.cells):
    if cell.type != 'TRELLIS_FF' or 'LSR' not in cell.ports or cell.ports['LSR'].net is None:
        continue
    if 'DI' not in cell.ports or cell.ports['DI'].net is None:
        group = [(0, cell)]
    else:
        loc = ctx.getBelLocation(cell.bel)
        lut = [c for b, c in cell_at.items()
               if c.type == 'TRELLIS_COMB' and ctx.getBelLocation(c.bel).x == loc.x
               and ctx.getBelLocation(c.bel).y == loc.y and ctx.getBelLocation(c.bel).z == loc.z - 1]
        if not lut:
            continue
        group = [(-1, lut[0]), (0, cell)]
    for z in sorted(free):
        if z % 4 == 1 and try_group(group, z):
            planted += 1
            break
print(f'plant: {planted} reset flip-flops in the RAM tile X{ram_tile[0]}/Y{ram_tile[1]}')
assert planted >= 2, 'fewer than two flip-flops planted'
