Reference model tests
---------------------

The tests in ``cmodel/tests`` check the reference model against
expectations written from this specification alone. They link
``$(BUILD)/cmodel/libegress_model.a`` and use only its header. ``make
test-cmodeltest`` builds them and runs every test in about 15 seconds on
one core.

Each test drives a ``Bench``, which feeds the same inputs to the model and
to a shadow of the packer, the queue manager and the reader. The shadow is
written from the rules under *Buffer*, *Link* and *Reference model* and
shares no code with the model. After every input we compare:

* every buffer write (address, data, check bits) and every link write, in
  order,
* every commit, discard and expected free,
* for every port, ``accepted``, ``released``, ``credit_limit``, the three
  limits, ``held``, the write pointer, the prefetched page, whether a frame
  is open and whether the port has work,
* the free page count, the link generation and the violations recorded,
* every grant in full: read or flush, address, popped descriptor, link page
  read, page freed, SEC and DED flags and the output word.

Two checks do not depend on the shadow. The check bits of every write are
recomputed with our own encoder, built from the H-matrix rule. The output
words of each port are joined into frames and compared byte for byte with
the frames the host sent and expects to commit, in order. We also check
after every input that the free pages, the held pages and the frees not yet
pushed add up to 896, that every read address lies in a page its port
holds, and at the end of a test that every link written since the last
reset matches ``link(page)``.

Frees are pushed back at random points, taking the head of the reader's
sequence or of one port's discard sequence, so the free list order of the
model is exercised. The host sends a first segment only when its credit
allows it, from the ``credit_limit`` the model reports, unless a test
overruns the credit on purpose.

Tests
~~~~~

Every test uses a fixed seed, printed under its name.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks beyond the comparison above
   * - ``secded_columns``, ``secded_encode``, ``secded_decode``
     - all 64 columns, 20,068 data words, every single flip and 6,000
       double flips of 300 words
     - columns 0, 1, 55 and 56 as worked in *SECDED code*, weights 3 and 5,
       single errors corrected, double errors reported and left as read
   * - ``reset_state``
     - power on, traffic, a limit write, a link loss, a core reset
     - initial pages and links, defaults, limit kept over the reset
   * - ``page_crossing``
     - recycled pages, frames ending at bytes 231, 255, 59, 35, 15 and 251,
       each next frame starting in the word where the last one ended, first
       with the reader caught up, then eight ports queued and interleaved
     - end offsets of each frame
   * - ``back_to_back``
     - consecutive segments of one port from 1 to 256 bytes, entries of 18
       and of random size
     -
   * - ``full_queues_from_byte_255``
     - every port empty at byte 255, then exactly 28,160 bytes each with no
       read
     - no discard, 112 pages held per port, no free page
   * - ``quota_free_list_empty``
     - every port full, one frame of port 0 read with its frees not pushed
     - a quota discard from the empty free list, none once pushed
   * - ``ring_limit_240``
     - seven ports at 93, port 0 at 240, a core reset, 60-byte frames
     - raise withheld before the reset, 1,015 frames, no discard, no ring
       violation, 239 pages held
   * - ``limit_writes``
     - 14 writes around 38, 240 and the sum of 896
     - accepted or refused as listed, sum never above 896
   * - ``limit_raise_after_lower``
     - port 0 lowered to 38 holding its credit, port 1 raised to 186
     - credit given before the change honoured, port 1 raised only after
       port 0 has released 18,944 bytes, then 47,104 bytes of credit
   * - ``credit_counters``, ``credit_wrap``
     - one frame entry by entry, a short frame, 16.98 MB through one port
     - ``accepted`` at the first entry, ``released`` at the last word and at
       a discard, one wrap of the 24-bit counters
   * - ``discard_crc``, ``discard_seg_len``, ``discard_short_frame``,
       ``discard_long_frame``, ``discard_abort_len``,
       ``discard_abort_link``, ``discard_link_lost``,
       ``discard_seg_overflow``, ``discard_abort_overflow``
     - a 1,000-byte frame from byte 200 that fails after taking three or
       four pages (a bad status on the third of four segments, the rest
       sent and dropped), the returned pages taken by port 1, then port 0
       frames through its kept prefetched page
     - cause, length, rewound pointer, prefetched page kept, pages returned
       in chain order, generation, ``link[1]`` rewritten. Both overflow
       tests give ``DISC_OVERFLOW`` and no generation step.
   * - ``alarm_with_link_abort``, ``alarm_with_len_abort``,
       ``alarm_with_overflow_abort``
     - frames open on ports 1, 4 and 6, then the link clock alarm and an
       abort of port 6 of each cause, in the order the packer takes them in
       one cycle
     - three ``DISC_LINK`` discards in port order, the generation stepped
       twice for ``ABORT_LINK`` and once otherwise
   * - ``discard_quota``
     - three jumbo frames and one more without reads, an empty
       ``ABORT_LINK``
     - quota discard with 109 pages held, generation step
   * - ``discard_after_page_end``
     - a frame ending at byte 255, then a frame from byte 0 of the entered
       page that fails
     - pointer and prefetched page kept, pages 17 to 19 returned
   * - ``quota_at_last_byte``
     - at 109 pages, a frame whose last byte at byte 255 needs a refused
       page, then one byte less
     - the first is a quota discard, the second commits with 112 held
   * - ``stray_segment``
     - a continuation segment after a commit, a frame with a payload CRC
       error on its first of three segments, another stray segment
     - each stray segment counted as a length error of 0 bytes, the rest of
       the failed frame dropped without a count
   * - ``first_segment_while_open``, ``refused_inputs``
     - a first segment on an open frame, an idle grant, an unexpected push
     - violation recorded, length discard, grant and push refused
   * - ``ram_single_errors``
     - one flipped bit in each of the 63 words of a frame, spread over data
       and check bits of all four lanes, and one mask cleared before the
       read
     - SEC on every read, frame intact
   * - ``ram_double_error``, ``ram_double_error_outside_frame_bytes``,
       ``ram_double_error_flush_word``
     - two flipped bits in a mid-frame word, in a lane holding only the
       previous frame's bytes, and in the last word of a frame that needs a
       flush grant
     - DED on one grant, bad on the last word only, pages freed and credit
       released
   * - ``ram_error_on_rewritten_tail``
     - a single error on a flushed tail word before the next frame rewrites
       it
     - SEC on both reads of the word
   * - ``random_interleave_1`` to ``_3``
     - 2,400 to 3,200 frames of 60 to 9,212 bytes, segments interleaved
       over eight ports, random grants and free pushes
     -
   * - ``random_faults_11``, ``random_faults_12``
     - as above with 12% of frames failing (CRC, length, overflow,
       ``ABORT_LEN``), random ``ABORT_LINK`` entries, link losses and core
       resets
     -
   * - ``random_limits_31``, ``random_limits_32``
     - as above with random limit writes, every frame within credit and
       frees pushed at once
     - no discard, and the larger of the effective limit and ``held``
       summed over the ports never above 896
   * - ``random_ram_single_21``
     - as above with single-bit masks set and cleared on random words
     - every frame intact
   * - ``pipeline_case_*``
     - one test per case of ``tests/cases/pipeline_cases.txt``
     - the case's own ``expect`` lines
   * - ``link_case_*``, ``cases_link``
     - the cases of ``tests/cases/link_cases.txt`` that reach the model,
       replayed by hand, and a check that every case in the file is placed
     - the case's expectations on discards, credit and generation
   * - ``cases_tb_commands``
     - ``tests/cases/tb_commands.txt``
     - refusals as the file states

The make target also runs five tests with a wrong expectation planted in
the test code (``--plant``): a wrong SECDED column, a flipped byte in the
host stream, a free list filled at the wrong end, a window one page too
large and a pipeline case expecting the wrong link. Each run must fail, and
counts as a pass when it does.

Case files
~~~~~~~~~~

A missing or malformed case file fails the tests that read it.

Pipeline cases follow the format of *Buffer pipeline model*. Each case runs
on a new model. One segment entry is one cycle, entries carry up to 18
bytes, ``idle N`` is ``N`` cycles without an entry, and a port made
continuous is granted once in every cycle in which it has work. Frees are
pushed in the order they were returned, after every cycle. A ``sweep``
runs the case once for each value.

The ``limit`` line writes the limit and then resets the core, so the limit
holds from the reset as in the Murphi model. A plain write after the reset
keeps the credit already given, and the effective limit stays at 112 pages.
The case ``credit_overrun_by_one`` then sees no quota discard, which we
confirmed once by running it that way.

Link cases are prose for the top-level testbench. We replay the eight that
change what the model sees. A loss of the forward lanes is an
``ABORT_LINK`` entry for every port, a core reset is ``reset`` with the
limits of the case written before it, and segments cut off before they
arrive are not sent. The four register cases do not reach the model.

Commands of the top-level testbench (``tb_commands.txt``) map as follows.

.. list-table::
   :header-rows: 1

   * - Command
     - Model input
   * - ``frame PORT LENGTH [DECLARED]``
     - frame queued with random segments. A declared length outside 60 to
       9,212 gets ``SEG_LEN_ERR`` on its first segment, as ``link_rx``
       reports it.
   * - ``wait US``
     - every queued segment sent, interleaved with random grants
   * - ``idle PORT``
     - as ``wait``, then the port read until it has no work
   * - ``loss US``, ``reset 1``
     - a random part of the queued segments sent, then ``link_lost``. The
       host forgets its partial frames.
   * - ``limit PORT PAGES REFUSED``
     - queued segments sent, then the limit write
   * - ``reset 0``
     - a random part of the queued segments sent, then a core reset
   * - ``reset`` of any other bit
     - none, the model does not see it

Choices made where the rules leave room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The error mask of ``set_ram_error`` holds stored bit ``k`` in byte
  ``k / 8``, bit ``k % 8``. A new mask replaces the old one.
* After every input, ``credit_limit`` is raised for every port first, and
  a raised page limit is then checked, ports in order from 0, with the
  raised port counted at its new limit and every other port at the larger
  of its effective limit and ``held``.
* The reset leaves the link table contents open, so only links written
  since the last reset are compared.
* The link generation is compared modulo 16, the width of its STATUS
  field.
* A double error leaves the data as read, so a bad frame is compared with
  the shadow's uncorrected bytes and not with the host's.
* A segment for a port with no open frame, other than the rest of a
  discarded frame, is counted as a length error per segment, releases
  nothing and records 0 as its length. The model may record it as a
  violation.

Not checked
~~~~~~~~~~~

* Timing of any kind. The model has none, so back-to-back segments, the tail
  bypass, the buffer forwarding and the reader pipeline bypass are only
  checked for their values.
* Declared lengths outside 60 to 9,212 bytes, which ``link_rx`` reports as
  a length error before the packer sees them.
* A directed case of a raised limit while the raised port's own effective
  limit is above the new value, where the wordings of *Buffer* and
  *Reference model* differ. The random limit runs may reach it, and there
  the shadow follows *Reference model*.
* A commit to a full ring, an abort cause other than ``ABORT_LINK``,
  ``ABORT_LEN`` and ``ABORT_OVERFLOW``, and entries with a count outside 1
  to 18.
* The DPI-C functions, which ``make test-cmodel`` exercises.
* The credit epoch, the register bus, the SEC and DED counters, the TX
  FIFOs and the MACs, which the model leaves out.
