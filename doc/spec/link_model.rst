Link protocol model
-------------------

The credit, restart and register rules of the links were checked in Murphi
(``model/link.m``) before the link RTL was written. ``make model`` runs the
model with rumur outside CI, and ``make model-selftest`` shows that the
runner rejects a copy whose host ignores credit.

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
  sends STATUS, response and training words.
* Either side trains its receiver only on training words, and the lock bit
  carried by training and IDLE words tells each side about the other.
* A fault can strike in every state, any number of times: loss of the
  forward link, loss of the return link, a core reset, a payload CRC error
  on the next segment, and a stop of the host's forward clock. At a stop
  the host pauses and puts a ZERO word on the forward link ahead of any
  other word. The words already on the link still arrive, and a stop that
  garbles them is the forward link loss above.

A word that the receiving side does not expect in its state stops the
check. These are a segment without a first segment, a first segment on an
open frame, a segment of another frame or out of order, and a STATUS word
with ``locked`` = 0.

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
   * - from every state both links can relock, every port can get its full
       window back and the outstanding request can complete
     - liveness

The last property covers credit leaks and deadlock together. A port whose
window shrank after a loss could never return to the full window, and two
sides waiting on each other could never relock.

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
request and the lock indications of both links meet in flight. With the
clock stop fault the run covers 2,652,065 states, against 1,794,740
without it, in 164 s on a machine busy with other jobs. That is inside the
five minutes that ``make model`` allows, but one run under a heavier load
ran past them (the record is in ``runs/model``).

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
  because the 20 us time-out is far longer than a word's flight.
* The length of a stop and the payload words of a segment. The 30 zero
  words are one ZERO word, which the FPGA takes where it expects a header.
  In the RTL the count of 30 gives the same outcome.
* Host reads during a stop. The stop and the ZERO word are one step, and
  the host's reads come after it. Every word the host sends later follows
  the ZERO word, so the FPGA sees the same words either way. A first
  version with a separate step for the ZERO word passed at 5,410,266
  states in 206 s and did not finish in five minutes in a second run, so
  it was cut down to this one.
* IDLE words that carry no news, and the epoch and generation fields.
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
  the link go down. Neither trains. The FPGA now trains while its own
  forward receiver is unlocked.
* **Host training.** If the host trained on the loss of its own receiver,
  the FPGA could relock without the host ever pausing. The host trains only
  after it has read that the forward receiver is down.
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

We also decided these points, which the model keeps:

* ``accepted`` counts a first segment whose payload CRC fails, and the
  discard releases it.
* A frame with a payload CRC error is dropped up to its last segment while
  the link stays up.
* The host keeps sending within its credit while only its return receiver
  retrains.
* The host drops responses whose tag is not that of its outstanding
  request.
