# Pre-route check after the floorplan: every buffer EBR sits in the EBR row
# of its bank's row, and the rows hold the expected counts.
import re
from collections import Counter

ebr_rows = set()
for bel in ctx.getBels():
    if ctx.getBelType(bel) == 'DP16KD':
        ebr_rows.add(ctx.getBelLocation(bel).y)
ebr_rows = sorted(ebr_rows)

wrong = 0
rows = Counter()
for name, cell in ctx.cells:
    match = re.match(r'u_core\.u_buf\.g_bank\[(\d+)\]\.', name)
    if match and cell.type == 'DP16KD':
        y = ctx.getBelLocation(cell.bel).y
        rows[y] += 1
        if y != ebr_rows[int(match.group(1)) * 4 // 14]:
            wrong += 1
print(f'check: {wrong} buffer EBRs outside their row, by row {dict(sorted(rows.items()))}')
