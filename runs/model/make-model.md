# make model on the landed models

Both Murphi models were run together by `make model` from the committed
sources, on two threads each, with the five-minute limit of
`scripts/run_murphi.sh`.

| Model | States | Rules fired | Wall time | Result |
|---|---|---|---|---|
| `model/link.m` | 1,794,740 | 9,763,402 | 48 s | no error found |
| `model/pipeline.m` | 288,153 | 2,322,575 | 70 s | no error found |

The whole target took 2 min 31 s. What each model leaves out is in its own
record and in the specification sections *Link protocol model* and *Buffer
pipeline model*.

## Release 1.2

`make model` now runs the link model twice, with faults unlimited and with at
most two faults (`model-link-limited`), and the pipeline model unchanged.

| Model | States | Rules fired | Wall time | Result |
|---|---|---|---|---|
| `model/link.m` | 6,605,018 | 44,349,736 | 164 s | no error found |
| `model/link.m`, at most two faults | 2,165,763 | 8,698,846 | 51 s | no error found |
| `model/pipeline.m` | 288,153 | 2,322,575 | 52 s | no error found |

The whole target took 4 min 58 s at a load of 17 to 21 from other jobs, so
the three runs together are near five minutes, while each stays well inside
the limit of `scripts/run_murphi.sh`. The link record has the details.
