# nextpnr-ecp5 --pre-place script: gives each row of packet-buffer banks an
# EBR row of its own.
#
# pkt_buffer spreads its 14 banks over 4 rows (row_of_bank, bank * ROWS /
# NBANKS), and each row has its own write data, address, read enables and
# OR of bank outputs. Left free, the placer mixed the banks of several rows
# and the queue manager's EBRs into one EBR row. On grade 7 seed 4 of the
# release 1.1 netlist it filled Y 46 to all 52 sites, and router1 spent two
# thirds of its search there and routed 536,777 arcs in 1,800 s against
# about 312,000 in 350 s for the other seeds (runs/slow-seed). With each
# row of banks held to one EBR row the same seed routed in 516 s.
#
# The EBR rows are read from the device, and the script stops placement
# unless it finds exactly the buffer's EBRs in every bank. One summary line
# goes to $EBR_FLOORPLAN_OUT when that is set.
import os
import re
from collections import Counter

NBANKS = 14
ROWS = 4
EBRS_PER_BANK = 8


def row_of_bank(bank):
    return bank * ROWS // NBANKS


ebr_rows = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == 'DP16KD':
        ebr_rows.add(ctx.getBelLocation(bel).y)
ebr_rows = sorted(ebr_rows)
if len(ebr_rows) < ROWS:
    raise RuntimeError(f'ebr_floorplan: {len(ebr_rows)} EBR rows on the device, {ROWS} needed')

banks = Counter()
cells = []
for name, cell in ctx.cells:
    match = re.match(r'u_core\.u_buf\.g_bank\[(\d+)\]\.', name)
    if match and cell.type == 'DP16KD':
        banks[int(match.group(1))] += 1
        cells.append((name, int(match.group(1))))
wrong = {bank: count for bank, count in banks.items() if bank >= NBANKS or count != EBRS_PER_BANK}
if len(banks) != NBANKS or wrong:
    raise RuntimeError(f'ebr_floorplan: buffer EBRs by bank {dict(sorted(banks.items()))}, '
                       f'expected {EBRS_PER_BANK} in each of {NBANKS} banks')

# The regions run past the last column (126). Ending them at that column
# kept the static placer from converging: its overlap penalty grew by one
# every iteration past 6,000 on the release 1.2 netlist, against 640
# iterations with the wider box.
for row in range(ROWS):
    ctx.createRectangularRegion(f'buffer_row{row}', 0, ebr_rows[row], 200, ebr_rows[row])
for name, bank in cells:
    ctx.constrainCellToRegion(name, f'buffer_row{row_of_bank(bank)}')

line = (f'ebr_floorplan: {len(cells)} buffer EBRs of {NBANKS} banks held to EBR rows '
        f'{", ".join(f"Y{y}" for y in ebr_rows[:ROWS])}, '
        f'{", ".join(str(sum(EBRS_PER_BANK for b in range(NBANKS) if row_of_bank(b) == r)) for r in range(ROWS))} EBRs each')
print(line)
if os.environ.get('EBR_FLOORPLAN_OUT'):
    with open(os.environ['EBR_FLOORPLAN_OUT'], 'w') as out:
        out.write(line + '\n')
