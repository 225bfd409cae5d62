# Link protocol model run

Result: pass

We checked `model/link.m` with rumur 2025.02.02 on two threads, compiled with `cc -std=c11 -O2 -mcx16`.

```
scripts/run_murphi.sh model/link.m build/linkmodel/model/link
link: 1794740 states, 9763402 rules fired in 52s., 52 s wall
```

The checker reported "No error found". About half of the 52 s is the liveness pass, which proves that every one of the 1,794,740 states can reach a settled state with the full window back at the host on both ports and no register request outstanding.

## Size and what is left out

Two ports, frames of two segments, a window of three segments (so one frame of a port is in the buffer at a time, and a credit leak of one frame stops that port for good), credit counters modulo 8, frame numbers and register tags modulo 2, two words in flight on the forward link and one on the return link. Losses of either link, a core reset and a payload CRC error can happen in every state, any number of times.

The model leaves out:

- frames of three segments and two frames of one port in the buffer at once. An earlier version with frames of two or three segments passed at 9,615,571 states in 284 s, too close to the five-minute limit to keep, and it had a looser rule for a first segment on an open frame than the final model
- the clock crossings inside the FPGA. Loss processing, the STATUS snapshot and the lock bit are atomic, which the RTL must match (see the specification)
- time. Time-outs are free choices, training is one word, and the host repeats a request only when no copy of it is still on the forward link
- idle words from the host that carry no news, and idle words from the FPGA outside training
- the epoch and generation fields, which the final rules do not use for credit
- page limit changes, quota overruns and the 896-page sum rule
- register reads and more than one register

## Counterexamples and fixes

Each row was found by the checker on the rule set named, and its fix is in the final model. The variants were run from copies of the model under `build/linkmodel/exp/`, which is not kept. All but the second were run while the model still let a first segment discard an open frame, so their state counts would differ a little on the final model.

| Rule set checked | States to error | Error | Fix |
|---|---|---|---|
| Host restarts a port on its first STATUS word after seeing the link down | 141,173 | FPGA accepted more than was sent | Restart only after the response to a request sent after the pause |
| A sender trains only while the peer reports its receiver unlocked | 2,724,344 | liveness violated | The FPGA also trains while its own forward receiver is unlocked |
| The host also trains while its own return receiver is unlocked | 3,200 | segment without a first segment | The host trains only after the FPGA reports the link down |
| Core reset keeps the forward link up | 442 | segment without a first segment | Core reset drops forward lock |
| A repeated request is executed again | 1,585 | request executed twice | Replay the saved response for a tag equal to the last executed one |
| Saved tag valid after power-on | 704 | write not applied exactly once | Valid bit cleared at power-on |

**Stale lock indication.** The host saw the link down, trained, and restarted port 0 on a STATUS word. A second core reset dropped the link again, the FPGA relocked on training already in flight, and the host sent a first segment that the FPGA accepted. The host then read the second reset's training word, paused again and restarted from a STATUS word built before that segment arrived, so its `sent` fell below `accepted` and the next frame would have overrun the window by one frame. A lock indication says nothing about which of the host's words it follows. The forward link keeps order, so a response to a request sent after the pause follows every earlier segment, and a STATUS word after that response counts all of them.

**Double loss.** A core reset dropped the forward receiver and the return link was lost at the same moment. The FPGA, still believing the host locked, sent STATUS words with `locked` = 0 that the unlocked host could not read, and the host, never having seen the link down, sent no training. Neither side could relock.

**Host training on its own loss.** With the return receiver down the host sent training, the FPGA relocked after a core reset, and the host, which never saw the link down, continued a partial frame.

**Core reset.** A segment of a frame in flight at the reset reached the emptied buffer as a continuation with no first segment. The same reset with a first segment in flight would have been accepted after the host restarted its counters.

## Not checked

- The runner was shown to fail on a copy whose host ignores credit (`make model-selftest`, the checker stops at 233 states on "FPGA accepted more than was sent"), on a missing model file and on a PATH without rumur (exit 2 each), and on a time-out (`MURPHI_TIMEOUT=5`, exit 1).
- `make model` also runs `model/pipeline.m`. In our one run it timed out at 300 s, so that target failed.
- The rule that a first segment on an open frame discards the open frame was checked only in the earlier version. The final model treats that word as an error and shows it cannot occur under the final rules.

## Short clock stops

A stop of the host's forward clock under the 3.41 us clock alarm was not
seen by the FPGA. We added it as a fault: the host pauses and puts a ZERO
word on the forward link ahead of its other words, and a locked FPGA that
takes a ZERO word drops its lock as on a failed header check. The ZERO word
stands for the 30 all-zero words of the specification.

```
make model-link
link: 2652065 states, 15086865 rules fired in 164s., 164 s wall
make model-selftest
model-selftest: planted credit bug caught
```

A copy with the same rules that still declared an unused stop flag had
taken 69 s. The machine was running other place-and-route and simulation
jobs throughout, and one run of this model under a load of about 47 ran
past the five-minute limit.

| Rule set checked | States to error | Error | Fix |
|---|---|---|---|
| Host pauses on a stop of its clock and trains at once | 98,843 | first segment while a frame is open | Host sends the zero words before any other word |
| ZERO word as a separate host step after the stop | no error, 5,410,266 states in 206 s, a second run past 300 s | none | Stop and ZERO word made one step, to stay inside five minutes |

`model/pipeline.m` was not rerun for this change.
