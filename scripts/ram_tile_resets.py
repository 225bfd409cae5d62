# nextpnr-ecp5 --pre-route script: keeps the big reset nets out of the
# tiles of distributed RAMs.
#
# In an ECP5 logic tile the write enable of a distributed RAM is wired to
# the tile's LSR1, and each slice's flip-flops take LSR0 or LSR1 through
# their own mux. A reset flip-flop placed in such a tile therefore needs
# LSR0, which only 19 nearby wires reach. nextpnr's tile check compares the
# write enable's inversion with the flip-flops but not its net, so the
# placer puts reset flip-flops there freely. On seeds that never finished,
# router1 kept ripping up a reset net of a few thousand loads in such tiles,
# and with the flip-flops of the resets above BIG_FANOUT loads cut from
# their LSR in those tiles the same placements routed (runs/unrouted-seeds).
#
# After placement, every flip-flop on such a reset in a distributed-RAM tile
# is moved, with its LUT when that feeds it in the slice, to the nearest
# free site that the tile check accepts in a tile without a distributed RAM.
# A flip-flop fed by the RAM itself cannot leave its slice and is counted as
# left. One summary line goes to $RAM_TILE_RESETS_OUT when that is set.
import os
from collections import defaultdict

MAX_RADIUS = 40
BIG_FANOUT = 200


def net_name(cell, port):
    if port not in cell.ports:
        return None
    net = cell.ports[port].net
    return None if net is None else net.name


tile_cells = defaultdict(list)   # (x, y) -> [(z, name, cell)]
lsr_loads = defaultdict(int)
for name, cell in ctx.cells:
    if cell.type == 'TRELLIS_FF' and net_name(cell, 'LSR') is not None:
        lsr_loads[net_name(cell, 'LSR')] += 1
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    tile_cells[(loc.x, loc.y)].append((loc.z, name, cell))
big_resets = {net for net, loads in lsr_loads.items() if loads > BIG_FANOUT}

# Tiles holding a distributed RAM, with the write-enable nets they carry.
ram_wre = {}
for tile, cells in tile_cells.items():
    wres = {net_name(cell, 'WRE') for _, _, cell in cells
            if cell.type == 'TRELLIS_COMB' and net_name(cell, 'WRE') is not None}
    if wres:
        ram_wre[tile] = wres


def plain_lut(cell):
    """A LUT4 in logic mode that can leave its slice with its flip-flop."""
    if cell is None or cell.type != 'TRELLIS_COMB':
        return False
    mode = str(cell.params['MODE']) if 'MODE' in cell.params else 'LOGIC'
    if mode != 'LOGIC':
        return False
    return all(net_name(cell, port) is None
               for port in ('FCI', 'FCO', 'FXA', 'FXB', 'OFX', 'M', 'WRE', 'WCK'))


by_loc = {}
for tile, cells in tile_cells.items():
    for z, name, cell in cells:
        by_loc[(tile, z)] = cell

to_move = []        # (tile, [cells with their z offsets])
stuck = []          # flip-flops fed by a RAM, carry or mux in their slice
for tile, wres in ram_wre.items():
    for z, name, cell in tile_cells[tile]:
        if cell.type != 'TRELLIS_FF':
            continue
        lsr = net_name(cell, 'LSR')
        if lsr not in big_resets or lsr in wres:
            continue
        if net_name(cell, 'DI') is None:
            to_move.append((tile, z, [(0, cell)]))
            continue
        comb = by_loc.get((tile, z - 1))
        if plain_lut(comb):
            to_move.append((tile, z, [(-1, comb), (0, cell)]))
        else:
            stuck.append(name)

free = defaultdict(set)      # (x, y) -> {z} of free sites, outside RAM tiles
for bel in ctx.getBels():
    if ctx.getBelType(bel) not in ('TRELLIS_FF', 'TRELLIS_COMB') or not ctx.checkBelAvail(bel):
        continue
    loc = ctx.getBelLocation(bel)
    if (loc.x, loc.y) in ram_wre:
        continue
    free[(loc.x, loc.y)].add((loc.z, bel))

offsets = sorted(((dx, dy) for dx in range(-MAX_RADIUS, MAX_RADIUS + 1)
                  for dy in range(-MAX_RADIUS, MAX_RADIUS + 1)),
                 key=lambda d: (abs(d[0]) + abs(d[1]), d))

moved = 0
distance = 0
worst = 0
failed = []
for (tx, ty), ff_z, group in to_move:
    old = [(off, cell, cell.bel) for off, cell in group]
    for _, cell, bel in old:
        ctx.unbindBel(bel)
    placed = False
    for dx, dy in offsets:
        sites = free.get((tx + dx, ty + dy))
        if not sites:
            continue
        zs = {z: bel for z, bel in sites}
        # flip-flop sites are z = 4 * lc + 1, their LUTs z = 4 * lc
        for z in sorted(zs):
            if z % 4 != 1:
                continue
            if any((z + off) not in zs for off, _, _ in old):
                continue
            for off, cell, _ in old:
                ctx.bindBel(zs[z + off], cell, STRENGTH_STRONG)
            if all(ctx.isBelLocationValid(zs[z + off], False) for off, _, _ in old):
                for off, _, _ in old:
                    sites.discard((z + off, zs[z + off]))
                placed = True
                break
            for off, _, _ in old:
                ctx.unbindBel(zs[z + off])
        if placed:
            d = abs(dx) + abs(dy)
            distance += d
            worst = max(worst, d)
            moved += 1
            break
    if not placed:
        for _, cell, bel in old:
            ctx.bindBel(bel, cell, STRENGTH_STRONG)
        failed.append(old[-1][1].name)

summary = (f'ram_tile_resets: {len(ram_wre)} distributed-RAM tiles, '
           f'{len(big_resets)} resets of more than {BIG_FANOUT} loads, '
           f'{len(to_move) + len(stuck)} of their flip-flops in those tiles; moved {moved} '
           f'({sum(len(g) == 2 for _, _, g in to_move)} with their LUT; total {distance} tiles, '
           f'farthest {worst}); left {len(stuck)} fed by a RAM, carry or mux in their slice, '
           f'{len(failed)} with no site')
print(summary)
out = os.environ.get('RAM_TILE_RESETS_OUT')
if out:
    with open(out, 'w') as f:
        f.write(summary + '\n')
        for name in stuck:
            f.write(f'left: {name}\n')
        for name in failed:
            f.write(f'no site: {name}\n')
