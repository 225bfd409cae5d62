Reference model
---------------

The reference model is a C++17 transaction model of the segment packer, the
queue manager and the realigning reader (``cmodel/egress_model.h`` and
``cmodel/egress_model.cpp``). It has no notion of cycles. The testbench
calls it in the order in which the RTL takes each input, and the model
predicts every value that the three units produce. It is bit-exact for
buffer words, check bits, link table entries, descriptors and output words.
It handles about 4 million entries and grants a second on one core
(``make cmodel-bench``), far more than a Verilator testbench of the core
produces.

Inputs and predictions
~~~~~~~~~~~~~~~~~~~~~~

We drive the model with five kinds of input, each in RTL order:

* every segment FIFO entry the packer takes (``seg_entry_t``),
* the core-side alarm that the forward link clock was lost,
* page limit register writes,
* reader grants, one port each,
* every push into the free page FIFO seen in the RTL.

Apart from the races listed under *Limits of the model*, the free pushes
are the only input that carries timing. The reader and a discard walk can
both return pages, and which push comes first depends on the cycle. The model keeps its free list as pages 0 to 895 followed by every
push in the order seen, so the k-th page the packer takes is always the k-th
element of that list.

.. list-table:: Predictions
   :header-rows: 1

   * - Event
     - Fields
   * - buffer write
     - word address, 256 data bits, 32 check bits
   * - link write
     - page, next page
   * - commit, per port
     - start page, start byte, length
   * - discard
     - port, cause, declared length released
   * - expected free
     - page, port, reader or discard
   * - grant
     - read or flush, word address, descriptor popped, link page read, page
       freed, SEC and DED flags, output word
   * - output word
     - 32 bytes realigned to byte 0 (zero beyond the count), count 1 to 32,
       sof, eof, bad, frame length on sof
   * - state
     - accepted, released and credit limit (modulo 2^24), page limit, window
       limit, effective limit, held pages, link generation, free pages

Write and link events are queued oldest first and the testbench pops them as
the RTL produces them. The model does not drop old events, so a testbench
that does not pop a queue lets it grow.

Packer
~~~~~~

A frame opens at the first entry of a first segment. Its declared length is
added to ``accepted`` at that entry, whatever its value. The write pointer,
the prefetched page and the held tail word are saved there for a rewind.

Entries append their bytes at the write pointer. A word is written when its
32nd byte is merged. When byte 255 of a page is merged the pointer enters the
prefetched page, and the next free page is taken as the new prefetched page
with ``link[entered] = new``. The word that completes the page is written
even if the take then fails.

The frame checks run in this order:

#. An entry that would take the byte count past the declared length
   discards the frame as a length error before any of its bytes are merged.
#. A page take refused because ``held`` is at the effective limit or the
   free list is empty discards the frame as a quota overrun. The rest of the
   entry is not merged.
#. On the last entry of a segment a status other than OK discards the frame
   with the cause below.
#. On the last entry of a last segment the frame commits if its byte count
   equals the declared length, and is discarded as a length error if not.

.. list-table:: Discard causes
   :header-rows: 1

   * - Event
     - Cause
   * - ``SEG_CRC_ERR``
     - ``DISC_CRC``
   * - ``SEG_LEN_ERR``, short or long frame, ``ABORT_LEN``, segment
       without a frame
     - ``DISC_LEN``
   * - refused page take
     - ``DISC_QUOTA``
   * - ``ABORT_LINK``, link clock lost
     - ``DISC_LINK``
   * - ``SEG_OVERFLOW``, ``ABORT_OVERFLOW``
     - ``DISC_OVERFLOW``

A segment FIFO overflow has a cause of its own. It is neither a quota
overrun, since the port had room, nor a link loss, since the link stayed up.

A commit writes the partial tail word, if the fill is not zero, with zero in
the bytes beyond the fill, then pushes the descriptor. A discard writes
nothing to the buffer or the link table. It restores the saved pointer,
prefetched page and tail, adds the declared length to ``released``, and
returns every page taken after the start in chain order. The model lowers
``held`` by those pages at the discard.

A discard inside a frame leaves the port dropping, and the remaining entries
of the frame are ignored up to the last entry of its last segment. They are
not counted again. A discard at the last entry of the last segment, or one
caused by an ABORT entry or the link clock alarm, ends the frame at once.

A segment that is not a first segment, arriving for a port that has no open
frame and is not dropping, is counted as one ``DISC_LEN`` discard with a
released length of 0. The port then drops that frame up to its last
segment, so an orphaned frame is counted once. A first segment for a port
with an open frame discards the open frame as a length error and opens the
new one. The link receiver normally sends ``ABORT_LEN`` first, and the
packer never sees that case. A first segment ends the dropping of an
earlier frame without a count.

An ABORT entry discards the open frame of every port in its mask and ends
the dropping of any port in it. A port in the mask with neither is left
alone. Every ``ABORT_LINK`` entry steps the link generation once, even with
an empty mask, because the host waits for a new generation after each loss.
``ABORT_LEN`` and ``ABORT_OVERFLOW`` entries do not step it. The link clock
alarm discards every open frame, in port order, ends all dropping and also
steps the generation. A loss reported both ways steps it twice, which the
host accepts.

The alarm can rise in the cycle in which the packer holds an abort entry.
The RTL then takes the alarm first, so the testbench calls the alarm before
the entry. Every open frame goes as ``DISC_LINK`` in port order and the
entry finds none left. An ``ABORT_LINK`` entry still steps the generation,
one cycle after the alarm's step. It was written before the clock stopped,
because the segment FIFO closes on the alarm, so it is a report of its own.

Credits and page limits
~~~~~~~~~~~~~~~~~~~~~~~

Each port has three limits, all in pages:

* The page limit is the register value. A write below 38, above 240, or
  making the eight limits sum to more than 896 is refused and changes
  nothing.
* The window limit is the limit the credit window is built on. A lowered
  page limit sets it at once. A raised page limit sets it only once the sum
  over ports of the larger of the effective limit and ``held``, with the
  raised port counted at its new limit, is at most 896. The model checks this
  after every event, ports in order from 0.
* The effective limit is ``2 + ceil((credit_limit - released) / 256)``, the
  pages that credit already given can need. A port may take a page while
  ``held`` is below it.

``credit_limit`` is raised to ``released + (window limit - 2) * 256``
whenever that is larger, as a signed 24-bit difference, and never moves back.
With the limits steady the effective limit equals the page limit. After a
lowered limit it stays higher until the host has used and been paid back the
credit it held, so a frame sent within credit is never dropped. With
``held`` counted from the reader's stop page to the prefetched page, a port
within credit holds at most ``2 + ceil(outstanding / 256)`` pages, which is
the effective limit.

A core reset returns the credit counters, the generation and the queues to
their reset values and keeps the page limits, because they are register
state. The buffer contents and the RAM error masks also survive.

Reader
~~~~~~

A grant to a port with no frame in progress pops the head descriptor. The
model then follows the rules of the Buffer section, with these choices
where they leave room:

* The link of a page is read by the grant that makes the frame's first read
  in that page. That is the start page at the frame start, and word 0 of
  every page the frame enters later.
* A read of word 7 of page ``P`` frees ``P`` when ``32 * reads - s <= L``,
  counting the reads of the frame so far. ``held`` drops at that grant.
* Output word ``k`` is emitted by the first grant after which bytes
  ``32k`` to ``min(32k+31, L-1)`` have all been read, one word per grant.
  The extra grant this needs when ``s > 0`` and ``N = M`` reads nothing.
* The frame's length is added to ``released`` at the grant that emits its
  last word.
* A grant to a port with no work is refused and recorded as a violation.

Every read decodes all four lanes of the word. DED is set for the grant when
any lane had a double error, and SEC when a lane was corrected and none had
a double error. A DED on
any read of the frame sets ``bad`` on its last output word and on no other.
``len`` carries the frame length on the sof word and is zero elsewhere.

RAM errors are given as a 288-bit mask over the stored word and are XORed
into every later read of that word until a zero mask clears them. Because the
code is linear the syndrome depends only on the mask. The outcome of a read
therefore does not depend on whether the packer has already rewritten a
flushed tail word, and neither do the frame's bytes in it.

Free pushes
~~~~~~~~~~~

Each page the model returns is queued as an expected free with its port and
source. Reader frees keep grant order, and the discard frees of one port
keep chain order, so a push must equal the head of the reader's sequence or
the head of one port's discard sequence. A matching push is appended to the
free list. Any other push is refused with the heads listed.

Limits of the model
~~~~~~~~~~~~~~~~~~~

The model updates ``held`` and the credit counters at the grant or entry
that causes the change. The RTL does so a few cycles later, at the end of
its pipelines. The testbench should compare those counters when both the
packer and the reader are idle, or compare the STATUS words.

A page take races a free or a release that the RTL completes within its
pipeline latency. The model decides such a take by call order, so a quota
decision at exactly the effective limit, or with the free FIFO empty, can
differ from the RTL. A host within credit never has a take refused, in the
model or in the RTL, provided the RTL adds a frame to ``released`` no
earlier than it frees that frame's pages.

The model leaves out the cycle timing, the tail bypass and the buffer's
same-word forwarding (both give the values modelled), the port schedulers,
the TX FIFOs and the MACs, the credit epoch, the register bus and the SEC
and DED counters.

Inputs that the model cannot place are recorded as violations and do not
stop it:

* an entry with a byte count outside 1 to 18, which is dropped
* an abort cause other than ``ABORT_LINK``, ``ABORT_LEN`` or
  ``ABORT_OVERFLOW``, taken as a link loss
* a commit to a ring that already holds 1,024 descriptors
* a grant to a port with no work
* a reader that leaves a page whose link was never written
* through the DPI functions, a free push that matches no expected free

DPI-C functions
~~~~~~~~~~~~~~~

``cmodel/egress_model_dpi.cpp`` holds one shared model instance and exposes
it to a SystemVerilog testbench. ``cmodel/egress_model_dpi.svh`` has the
imports. Vector arguments use the layouts of ``hnic_pkg``. Functions that
pop an event return 1 with the event or 0 when the queue is empty.

.. list-table::
   :header-rows: 1

   * - Function
     - Arguments
     - Result
   * - ``hnic_model_power_on``
     - none
     - new model, default limits
   * - ``hnic_model_reset``
     - none
     - core reset
   * - ``hnic_model_write_limit``
     - ``int port``, ``int pages``
     - 1 accepted, 0 refused
   * - ``hnic_model_entry``
     - ``bit [182:0] entry``, a ``seg_entry_t``
     - none
   * - ``hnic_model_link_lost``
     - none
     - none
   * - ``hnic_model_grant``
     - ``int port``, outputs ``bit [35:0] desc`` (``desc_t``), ``int
       flags``, ``int addr``, ``int link_page``, ``int freed_page``, ``bit
       [255:0] data``, ``int count``, ``int len``
     - 1, or 0 if the port had no work
   * - ``hnic_model_free_push``
     - ``int page``
     - 1 expected, 0 refused with a violation
   * - ``hnic_model_set_ram_error``
     - ``int addr``, ``bit [287:0] mask``
     - none
   * - ``hnic_model_pop_write``
     - outputs ``int addr``, ``bit [255:0] data``, ``bit [31:0] check``
       (lane ``g`` in bits ``8g+7:8g``)
     - 1 or 0
   * - ``hnic_model_pop_link``
     - outputs ``int page``, ``int next``
     - 1 or 0
   * - ``hnic_model_pop_commit``
     - ``int port``, output ``bit [35:0] desc``
     - 1 or 0
   * - ``hnic_model_pop_discard``
     - outputs ``int port``, ``int cause``, ``int length``
     - 1 or 0
   * - ``hnic_model_credit``
     - ``int port``, outputs ``accepted``, ``released``, ``credit_limit``,
       ``limit``, ``window_limit``, ``effective_limit``, ``held``, all
       ``int``
     - 1
   * - ``hnic_model_write_pointer``
     - ``int port``, outputs ``int page``, ``int offset``, ``int
       prefetched``
     - 1 if the port has an open frame
   * - ``hnic_model_has_work``
     - ``int port``
     - 1 if a frame is in progress or committed
   * - ``hnic_model_generation``, ``hnic_model_free_count``,
       ``hnic_model_pending_frees``
     - none
     - link generation, free pages, expected frees not yet pushed
   * - ``hnic_model_error``
     - none
     - oldest violation as a string, removed, or an empty string

The grant flags are bit 0 read, 1 descriptor popped, 2 output word valid, 3
sof, 4 eof, 5 bad, 6 SEC and 7 DED. ``link_page`` and ``freed_page`` are -1
when there is none. The mask of ``hnic_model_set_ram_error`` is laid out as
the stored word, ``{check_g, data[64g+63:64g]}`` in bits ``72g+71:72g``.

``make cmodel`` builds ``$(BUILD)/cmodel/libegress_model.a``, which a
Verilator testbench links with the include path of ``svdpi.h``
(``$VERILATOR_ROOT/include/vltstd``). ``make test-cmodel`` runs a smoke
program with a few directed and random cases and drives one frame through
the DPI functions from SystemVerilog with ``seg_entry_t`` and ``desc_t``
from ``hnic_pkg``.

Packer testbench
~~~~~~~~~~~~~~~~

``tb/packer_qm/tb_packer_qm.sv`` runs ``seg_packer`` and ``queue_manager``
under Verilator against this model (``make test-bufqm``). Every buffer
write, link write, commit, discard and free push of the RTL is compared
with the model as it happens, and the credit counters, limits, held pages
and generation at the end of each case. Besides random traffic and the
pipeline cases it has these directed cases:

* ``alarm_with_link_abort``, ``alarm_with_len_abort`` and
  ``alarm_with_overflow_abort`` raise the link clock alarm in the cycle in
  which the packer holds an abort entry for port 6, with frames open on
  ports 1, 4 and 6. The testbench counts the cycles in which the alarm edge
  meets an abort in hand and requires exactly one per case. The three
  frames must go as DISC_LINK in port order, and the generation must step
  twice for ABORT_LINK and once for the other causes.
* ``overflow_causes`` ends one frame with SEG_OVERFLOW and cuts another
  with an ABORT_OVERFLOW entry. Both must go as DISC_OVERFLOW, and the
  generation must not step.
* ``reader_strobes_in_fill`` resets the core in mid-traffic while a stand-in
  reader strobes frees and releases of random pages, ports and lengths in
  about half of the cycles of the free page fill. The counters must match
  the model as the packer becomes ready, and traffic then runs as usual.
* ``board_reset_limits`` sets port 0 to 240 and the other ports to 38,
  which a core reset must keep. It then asserts ``por`` and the core reset
  together in mid-traffic, releases ``por`` two cycles ahead of the core
  reset, as the reset synchronizers do, and restarts the model. Every limit
  must read 112, a write of 113 to port 0 must be refused, and 38 on port 1
  followed by 186 on port 0 accepted.

With the earlier generation and cause rules put back in a copy of the
packer, ``alarm_with_link_abort`` and ``overflow_causes`` failed, and the
two cases between them failed on the generation count they inherited.

The two reset cases were run against the queue manager of commit 5f6a5bd,
with an unused ``por`` input added. ``reader_strobes_in_fill`` stopped at
the queue manager's own page room check (``port 5 page_ok 1 with 255 pages
held of 112``). With the reader strobes ignored in the fill but the limits
still without a reset, ``board_reset_limits`` failed with the limits kept
at 240 and 38 and the write of 113 accepted.
