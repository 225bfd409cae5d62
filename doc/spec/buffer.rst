Buffer
------

Layout
~~~~~~

The buffer holds 7,168 words of 32 bytes, grouped in 896 pages of 8 words.
Word address ``a = page * 8 + word``. Byte ``b`` of a word is data bits
``[8b+7:8b]``. A port's byte stream position is a page and a byte offset
0 to 255 in it, so the byte sits in word ``offset / 32`` at byte
``offset % 32``.

Each 64-bit lane ``g`` (0 to 3) of the data has its own 8 check bits. The
stored word is 288 bits, ``stored[72g+71:72g] = {check_g, data[64g+63:64g]}``.
Bank ``addr / 512`` (0 to 13) holds the word at row ``addr % 512``, and EBR
column ``k`` (0 to 7) of the bank holds ``stored[36k+35:36k]`` in 512 x 36
mode.

SECDED code
~~~~~~~~~~~

The code is an odd-weight-column (72,64) code. Column ``j`` of the H matrix,
for data bit ``j``, is an 8-bit value:

* ``j`` = 0 to 55: the ``j``-th 3-element subset of {0..7} in lexicographic
  order, bit ``i`` set for each member ``i`` (so column 0 is ``0x07``, column
  1 is ``0x0B``, column 55 is ``0xE0``);
* ``j`` = 56 to 63: the ``(j-56)``-th 5-element subset of {0..7} in
  lexicographic order (column 56 is ``0x1F``).

Check bit ``i`` is the XOR of the data bits whose column has bit ``i`` set.
On read the syndrome is the stored check XOR the recomputed check.

* Zero: no error.
* Equal to a data column: that data bit is flipped back, single error.
* One bit set: a check bit is wrong, the data is good, single error.
* Anything else: double error, the data is not corrected.

Write and read
~~~~~~~~~~~~~~

One write and one read are accepted every ``core_clk`` cycle. Read data
appears ``BUF_RD_LATENCY`` (6) cycles after the read. A read returns the data
of every write issued in an earlier cycle. A read and a write of the same word
in the same cycle return the new data. The buffer forwards it because the EBR
gives undefined data in that case.

Pages and queues
~~~~~~~~~~~~~~~~

After a core reset the free page FIFO is filled with pages 0 to 895 in order.
The packer then takes, for ports 0 to 7 in turn, a current page and a
prefetched page (port 0 gets 0 and 1, port 1 gets 2 and 3, and so on), writes
``link[current] = prefetched`` for each, and sets each port's write pointer
to byte 0 of its current page. Each port then holds 2 pages. The link then
reports ready.

When the write pointer moves past byte 255 of its page, it enters the
prefetched page at byte 0. In that same step the packer takes the next free
page as the new prefetched page and writes ``link[entered] = new prefetched``.
Every link is therefore valid before any frame in the page commits.

The port holds every page from its reader's stop page to its prefetched page.
``held[p]`` counts them.

* Page limit, register per port, default 112, at least 38 and at most 240. A
  write that would make the eight limits sum to more than 896 is refused.
* Window ``(limit - 2) * 256`` bytes, 28,160 by default. With 38 pages the
  window is 9,216 bytes and holds the largest frame.
* Raised credit is granted only while the sum over ports of the largest of
  the effective limit, ``held`` and the pages already credited is at most
  896. A lowered limit takes effect at once and only withholds credit.
* If a port cannot take a new prefetched page (``held`` at its effective
  limit or the free FIFO empty) the frame is discarded as a quota overrun.

A frame is committed when its last segment ends with status OK and the sum of
its segment lengths equals its declared length. The packer first writes the
partial tail word, if any, with zero in the bytes beyond the fill, then
pushes the descriptor (start page, start byte, length). The next frame's
first bytes rewrite the same word, and the committed bytes in it do not
change.

A frame that fails (CRC, length, link loss, quota, segment FIFO overflow) is
discarded. The write pointer goes back to the frame start, the tail word
saved at the frame start is restored, and the declared length is released
as credit. The page that
``link[start page]`` names stays with the port as its prefetched page, and
every page the port took after it is returned, in chain order. A discard is
counted per port and cause.

Descriptor rings hold 1,024 entries per port. The largest window, 238 x 256
bytes, holds at most 1,015 frames of 60 bytes, so a ring never fills before
its credit runs out.

Reader
~~~~~~

The reader serves one grant per cycle, to one port chosen round robin among
the eligible. A port is eligible when it has a frame in progress or a
committed descriptor, its output stage can take a word, its shaper allows it,
and it has no grant still in the reader pipeline.

A frame occupies stream bytes ``[A, A+L)`` with ``s = A mod 32``. It needs
``N = ceil((s+L)/32)`` input words and gives ``M = ceil(L/32)`` output words.
Output word ``k`` holds frame bytes ``32k`` to ``32k+31`` from byte 0 up; the
last one holds ``L - 32(M-1)`` bytes.

* A grant to a port with no frame in progress pops its head descriptor and
  reads ``link[start page]`` afresh, then reads the first word.
* Each read grant reads one word and emits at most one output word: the
  oldest one whose bytes have all been read.
* When ``s > 0`` and ``N = M``, the last read completes two output words. The
  second is emitted by one more grant that reads nothing (a flush grant).
* A read of word 7 of page ``P`` frees ``P`` when the frame reaches byte 255
  of ``P``. A page where the frame stops is kept, because the next frame
  starts there. A flush grant frees nothing.

A double error in any word of a frame marks the frame bad. Its remaining
words are still read and its pages freed, and the bad mark goes with its last
output word.

TX FIFO
~~~~~~~

Each MAC has a TX FIFO in one EBR, written 36 bits wide in ``core_clk`` and
read 9 bits wide in ``tx_clk``. Entry ``i`` of a write is bits
``[9i+8:9i]``, and entry 0 is read first. An entry is ``{ctl, byte}``:

.. list-table::
   :header-rows: 1

   * - ctl
     - byte
     - Meaning
   * - 0
     - data
     - frame byte
   * - 1
     - ``0x02``
     - start. It is entry 0 of its write, entry 1 holds length bits 7:0 and
       entry 2 length bits 13:8, both with ctl 1. Entry 3 is a pad.
   * - 1
     - ``0x00``
     - end of a good frame
   * - 1
     - ``0x01``
     - end of a bad frame
   * - 1
     - ``0xFF``
     - pad, skipped

A frame of up to 2,000 bytes starts only when its end entry is in the FIFO. A
longer frame starts once 1,024 entries are in the FIFO. A bad end before the
start drops the frame whole. A bad end after the start, an underrun, or a
reset of either side ends the frame cut off: the FCS is sent inverted with
TX_ER asserted for its four bytes, and the frame is counted.
