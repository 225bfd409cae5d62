Link protocol model
-------------------

The credit, restart, register and training rules of the links were checked
in Murphi (``model/link.m``) before the link RTL was written. ``make model``
runs the model with rumur outside CI, once with faults unlimited and once
with at most two faults in a run (``make model-link-limited``). ``make
model-selftest`` shows that the checker rejects four planted faults (below).

What is modelled
~~~~~~~~~~~~~~~~

The model holds the host, the FPGA and the two links between them. Each
link is an ordered queue of words. A rule is one step of one side: sending a
word, taking the word at the head of a queue, reading a frame out of the
buffer, or a fault.

* The host sends frames as segments on two ports, charges credit at the
  first segment, keeps one register request outstanding and follows the
  pause and restart rules of *Credits, epoch and register tags*.
* The FPGA accepts, commits and discards frames, reads committed frames out
  in any order between ports, keeps cumulative ``accepted`` and
  ``credit_limit`` per port, executes or replays register requests and
  sends STATUS, response and training words. It keeps sending STATUS and
  response words while its forward receiver is unlocked, with the lock bit
  clear.
* Either side locks its receiver only on training words. The lock bit of
  training and IDLE words tells each side about the other, and the host
  also reads it in STATUS words.
* The FPGA trains the return link by the rules of *Training*. Its host-lock
  flop takes the lock bit of IDLE and training words taken while its
  forward receiver is locked, and only a reset of the link transmitter
  clears it otherwise. The fallback time-out is a free choice, allowed
  while the forward receiver is unlocked and only in a run that has lost
  the return link or reset the link transmitter.
* The host pauses on a STATUS or training word with the lock bit clear and
  never trains on the loss of its own receiver.
* A request that reaches the FPGA while its response is still waiting is
  dropped, as the RTL drops a CTRL word, and the host repeats it.
* A fault can strike in every state, any number of times: loss of the
  forward link, loss of the return link, a reset of the link transmitter,
  a core reset, a payload CRC error on the next segment, and a stop of the
  host's forward clock. The reset of the link transmitter drops the host's
  receiver, the words on the return link, a waiting response and the
  host-lock flop. At a stop the host pauses and puts a ZERO word on the
  forward link ahead of any other word. The words already on the link
  still arrive, and a stop that garbles them is the forward link loss
  above.

A word that the receiving side does not expect in its state stops the
check. These are a segment without a first segment, a first segment on an
open frame, and a segment of another frame or out of order.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Kind
   * - bytes held by a port never exceed the window
     - assertion on every first segment and invariant
   * - the host never sees ``accepted`` above its ``sent``, and
       ``credit_limit`` never moves back while a port runs
     - assertion
   * - a committed frame has every segment of one frame, in order
     - assertion
   * - a register write is executed once, and only the host's outstanding
       request is executed
     - assertion, and a check on each accepted response
   * - no training word is sent on the return link in a run that has not
       lost the return link or reset the link transmitter (the model starts
       with both links trained)
     - assertion on every training word
   * - from every state both links can relock, every port can get its full
       window back and the outstanding request can complete
     - liveness
   * - a double loss that neither side has seen, an expired fallback timer,
       and a STATUS word that is the first to report a forward loss
     - cover, each must be reached

The liveness property covers credit leaks and deadlock together. A port
whose window shrank after a loss could never return to the full window,
and two sides waiting on each other could never relock. With faults
unlimited, though, the checker may reach the goal through a later fault. A
core reset restores any lost credit, a return loss allows the fallback
time-out, and a stop of the host's clock makes the host pause. The limited
run therefore allows at most two faults and lets a run end its faults at
any point, so every state is also checked with no fault to come. Two
faults cover a single loss of either link, a double loss, and two losses
in a row.

``make model-selftest`` checks four planted copies of the model. Each must
be rejected with the message given. The first error that two threads find
depends on their order, so the state counts of the first copy vary.

.. list-table::
   :header-rows: 1

   * - Planted copy
     - Run
     - Rejected by
     - States
   * - the host ignores credit
     - any number of faults
     - "FPGA accepted more than was sent" or "host overran the credit
       window"
     - 2,341 to 3,294
   * - the host ignores the lock bit of STATUS and pauses only on training
     - limited
     - liveness
     - 1,913,729
   * - the release 1.1 training rule, with the host above
     - any number of faults
     - "return link trains after a forward loss alone"
     - 13
   * - a forward loss clears the host-lock flop
     - any number of faults
     - "return link trains after a forward loss alone"
     - 13

Size
~~~~

* 2 ports, a symmetric type, so states that differ only by port order are
  stored once
* frames of 2 segments, a window of 3 segments, so a leak of one frame stops
  the port
* credit counters modulo 8, kept relative to ``released`` because only
  distances are compared
* frame numbers and register tags modulo 2
* 2 words in flight on the forward link and 1 on the return link

That is the smallest size at which segments of two ports, a register
request and the lock indications of both links meet in flight.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - States
     - Time
   * - ``model/link.m``
     - any number
     - 6,605,018
     - 164 s
   * - limited copy
     - at most 2
     - 2,165,763
     - 51 s

The times are from one ``make model`` on a machine busy with other jobs
(load 17 to 21), on two threads. About 100 s of the first run is the
liveness pass, which runs on one thread. The return-loss history alone
multiplies the states by 2.4 against the release 1.1 model (2,652,065). A
single run that lets every state end its faults took 12.8 million states
and did not finish in five minutes, so the check was split into the two
runs above. Each is inside the five minutes that ``make model`` allows, but
the first has less than a factor of two in hand under load.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Frames of three segments and two frames of one port in the buffer. A
  version with frames of two or three segments passed, but took 284 s.
* The clock crossings inside the FPGA. Loss processing, the STATUS snapshot
  and its lock bit are atomic in the model. The RTL keeps this by sampling
  bit 48 with the counters and setting it only after the packer has
  processed the loss.
* Time. Time-outs are free choices, a training block is one word, and a
  request is repeated only when no copy of it is on the forward link,
  because the 20 us time-out is far longer than a word's flight. The
  fallback time-out may therefore fire at any point of a double loss, and
  the check that T_fb is longer than a single retrain is left to the
  budget of *Training* and the top-level tests.
* IDLE words from the FPGA. The host treats them as STATUS words, and the
  FPGA may send a STATUS word at any time, so they add nothing.
* The two synchronizers between ``peer_seen``, ``peer_locked`` and the
  host-lock flop. The flop takes the lock bit in the same step as the word.
* Runs of three or more faults with no fault to come. The unlimited run
  covers their safety, and its liveness only with the help of further
  faults.
* The length of a stop and the payload words of a segment. The 30 zero
  words are one ZERO word, which the FPGA takes where it expects a header.
  In the RTL the count of 30 gives the same outcome.
* Host reads during a stop. The stop and the ZERO word are one step, and
  the host's reads come after it. Every word the host sends later follows
  the ZERO word, so the FPGA sees the same words either way. A first
  version with a separate step for the ZERO word passed at 5,410,266
  states in 206 s and did not finish in five minutes in a second run, so
  it was cut down to this one.
* IDLE words from the host that carry no news, and the epoch and
  generation fields.
* Page limits, quota overruns, register reads and the register map.

What was found and decided
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first rules were those of the plan: resynchronize credit when the epoch
or generation changes, and train while the peer reports its receiver
unlocked. The model found these faults, and each is now a case in
``tests/cases/link_cases.txt``.

* **Restart point.** A lock indication or a generation does not tell the
  host which of its own segments the FPGA had counted, so a restart from the
  next STATUS word could set ``sent`` below ``accepted`` and overrun the
  window. We use the order of the forward link instead. The host restarts
  only after the response to a request sent after its pause. The epoch and
  generation are kept in the STATUS word for counting, and their 4-bit wrap
  no longer matters.
* **Double loss.** If the forward receiver and the return link are lost
  together, the FPGA believes the host is locked and the host never sees
  the link go down. Neither trains. Release 1.1 made the FPGA train while
  its own forward receiver was unlocked, which cost every frame received
  during a forward retrain. Release 1.2 trains the return link only from
  the host-lock flop or the fallback timer (*Training*). With the time-out
  removed, the limited run fails its liveness property after 1,714,386
  states. In its trace the host stops its clock, then reads a STATUS word
  that the FPGA sent before it saw the zero words, and the return link is
  lost. The host believes the FPGA locked and can no longer hear it.
* **Host training.** If the host trained on the loss of its own receiver,
  the FPGA could relock without the host ever pausing. The host trains only
  after it has read that the forward receiver is down. Under the release
  1.2 rules such a host still fails, after 15,713 states, on "segment
  without a first segment".
* **Core reset.** Words in flight at a core reset reached the emptied
  buffer. A core reset now drops forward lock.
* **Replay.** Without the saved response a repeated write is executed
  twice, and with a saved tag that is valid after power-on the first write
  is never executed. The saved tag is invalid after power-on only.

A short stop of the host's clock was added later, when the clock alarm was
found to miss stops under 3.41 us.

* **Short clock stop.** With a host that paused on a stop of its clock and
  then trained at once, the checker stopped after 98,843 states on "first
  segment while a frame is open". The FPGA never saw the stop and still
  held the frame that the host had cut and forgotten. The host restarted
  by the rules, and its next first segment for that port met the stale
  frame. The host now sends the zero words first, so the FPGA drops its
  lock and closes every frame. The short-stop runs of the link receiver
  testbench cover this case.

The return link through a forward retrain was added for release 1.2.

* **Single forward loss.** A host that learns of a forward loss only from
  training words never pauses under the new rule. With faults unlimited
  such a host passed, because the liveness goal could be reached through a
  return loss and the fallback. The limited run rejects it on its liveness
  property. The release 1.1 training rule, and a forward loss that clears
  the host-lock flop as the release 1.1 ``peer_locked`` did, both fail the
  assertion on training after a forward loss alone. These are the planted
  faults of ``make model-selftest``, and ``forward_loss_return_runs`` of
  ``tests/cases/link_cases.txt`` is the matching case, with
  ``double_loss`` changed to the new rule.
* **Request behind a waiting response.** The first limited run failed its
  liveness property. A repeated request stood at the head of the forward
  link, waiting for the FPGA to send the response of its first copy, which
  could not leave while the return link trained, and the IDLE word that
  would end that training stood behind the request. The model then held
  the forward link, which the RTL never does. It now drops the request as
  the RTL drops a CTRL word it has no room for, and the host repeats it.
  This was a fault of the model and gives no case.

We also decided these points, which the model keeps:

* ``accepted`` counts a first segment whose payload CRC fails, and the
  discard releases it.
* A frame with a payload CRC error is dropped up to its last segment while
  the link stays up.
* The host keeps sending within its credit while only its return receiver
  retrains.
* The host drops responses whose tag is not that of its outstanding
  request.
