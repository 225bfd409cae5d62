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

## Return link through a forward retrain

Release 1.2 stops training the return link on a forward loss. The model now
sends STATUS and response words with the lock bit clear while the forward
receiver is unlocked, and the host pauses on them. The FPGA trains the return
link from its host-lock flop, which a forward loss keeps, or from a fallback
time-out. The time-out is a free choice that may fire only while the forward
receiver is unlocked and only after the return link was lost or the link
transmitter was reset in the run. A reset of the link transmitter was added as
a fault, and an assertion on every training word checks that none is sent in a
run without either.

```
make model
link: 6605018 states, 44349736 rules fired in 164s., 164 s wall
link_limited: 2165763 states, 8698846 rules fired in 51s., 51 s wall
pipeline: 288153 states, 2322575 rules fired in 52s., 52 s wall
make model-selftest
model-selftest: link_nocredit rejected at 2341 states: FPGA accepted more than was sent
model-selftest: link_status_lock rejected at 1913729 states: liveness property "credit returns and requests complete" violated:
model-selftest: link_release_11 rejected at 13 states: return link trains after a forward loss alone
model-selftest: link_loss_clears rejected at 13 states: return link trains after a forward loss alone
```

The whole of `make model` took 4 min 58 s and `make model-selftest` 1 min 46 s,
with rumur 2025.02.02 on two threads, while other jobs ran on the 15 cores
(load 17 to 43). Every cover point was hit in both link runs, for example the
double loss that neither side has seen 897,435 times in the first.

| Run | Faults | States | Time |
|---|---|---|---|
| release 1.1 model, same machine | any number | 2,652,065 | 73 s |
| `model/link.m` | any number | 6,605,018 | 164 s |
| limited copy | at most 2, may end early | 2,165,763 | 51 s |

**Liveness through a later fault.** The first version of the new model had
only the unlimited run, and the planted host that ignores the lock bit of
STATUS passed it in 160 s. After a single forward loss that host never pauses,
but the liveness goal could still be reached by losing the return link, which
allows the fallback. A core reset would also repair any credit leak, so that
property was weak from the start. A copy in which any state may end its faults
took 12.8 million states and was cut at 300 s in its liveness pass. We split
the check in two: the unlimited run keeps the safety properties for any number
of faults, and a copy with at most two faults, which may end them at any point,
checks liveness with no fault to come. A copy with three faults, run before
the fix below, took 6,397,747 states and 220 s, too close to the limit to keep.

**Request behind a waiting response.** The first limited run failed its
liveness property after 2,040,801 states. A host clock stop and a return loss
left a repeated request at the head of the forward link, waiting for the FPGA to
send the response of the first copy, while the return link trained on a stale
host-lock flop and the IDLE word that would clear it stood behind the request.
The model held the forward link for the request, which the RTL never does. It
now drops a request that finds the response still waiting, as `link_rx` drops a
CTRL word it has no room for, and the host repeats it.

| Rule set checked | Run | States to error | Error | Outcome |
|---|---|---|---|---|
| Request waits at the head of the forward link | limited | 2,040,801 | liveness violated | model fault, request dropped instead |
| Host ignores the lock bit of STATUS | unlimited | no error, 6,473,630 states in 160 s | none | limited run added |
| Host ignores the lock bit of STATUS | limited | 1,913,729 | liveness violated | planted in `model-selftest` |
| Release 1.1 training rule, host pauses on training only | unlimited | 13 | return link trains after a forward loss alone | planted in `model-selftest` |
| Forward loss clears the host-lock flop | unlimited | 13 | return link trains after a forward loss alone | planted in `model-selftest` |
| Fallback time-out removed | limited | 1,714,386 | liveness violated | the fallback is needed |
| Host trains on the loss of its own receiver | limited | 15,713 | segment without a first segment | rule kept |
| Link transmitter reset fault left out | unlimited | no error, 6,399,634 states in 164 s | none | fault added |

The variants were run from copies under `build/linkmodel/exp/`, which is not
kept. The counterexample of the single loss is the new case
`forward_loss_return_runs` in `tests/cases/link_cases.txt`, and `double_loss`
there now expects no return training before the fallback. Both cases change
the text that the top-level testbench hashes, so its translations of them must
be written again before `case_link_cases` can pass.

Not checked: the planted copies' state counts vary between runs with the thread
order (the credit copy stopped at 3,286, 2,341 and 3,294 states on three runs). The
length of T_fb against a single retrain is not in the model, and the
synchronizers behind the host-lock flop are not either. `make model-pipeline`
was run with this change but `model/pipeline.m` did not change.
