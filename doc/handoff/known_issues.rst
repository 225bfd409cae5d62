Known issues
------------

These are the open items of the project that reach the board or the host
software. None of them is a failing CI test, and
``tests/known_misses.txt`` is empty.

For the board
~~~~~~~~~~~~~

* **Only grade 8 is closed.** On grade 7 no seed meets every clock
  (*Timing and budgets*). A board built now needs the grade-8 part. Both
  grades use the same pins.
* **RXC of PHYs 6 and 7 is on general pins.** Their receive hold margin is
  -2.5 ns on assumed figures, and no fix has been built
  (*Board requirements*).
* **Pin timing is not analysed.** The LPF has no input or output delays,
  and every RGMII budget rests on assumed PHY and FPGA figures, including
  the 25 ps DELAYG tap that sets the TXC delay. They must be replaced by
  data sheet values and routed delays.
* **Bank 8 and configuration.** Configuring over a path that leaves bank 8
  free, and keeping a flash there deselected, are board assumptions that
  no tool has checked.
* **Primitive behaviour not confirmed.** The direction in which IDDRX2F
  ALIGNWD slips a word, which forward link training relies on, and the
  byte order between the 36-bit write and 9-bit read ports of the TX FIFO
  rest on our reading of the vendor's behaviour and have not been checked
  against Lattice documentation. On the first board, check that the
  forward link locks and that frames leave the PHYs intact.

For the host software
~~~~~~~~~~~~~~~~~~~~~

* **PAGE_LIMIT survives a board reset.** The interface document gives 112
  after power-on, but the queue manager keeps the limits through
  ``rst_n`` until the FPGA is configured again. Write all eight limits
  after every board reset, lowered ones first.
* **Received frames are lost during a forward retrain.** The return link
  sends training while the forward receiver is unlocked, so for the 100 us
  or so of a retrain no return segment leaves. Frames received meanwhile
  overrun the return buffer and are counted in RET_OVERRUN, never returned
  clean. At full 64-byte load this was 1,046 and 1,040 frames in the two
  full-length runs (``runs/full-length``).
* **Return buffer margin.** With 253-byte frames on all eight ports the
  return reader needs 115.5 M of its 120 M cycles a second. RX_OVERRUN has
  never been provoked at the top level, so that counter is untested there.
* **Counters can merge close events.** Two events less than four
  ``core_clk`` cycles (53 ns) apart may count once. This matters for bursts
  of forward link errors and for receive fragments a few bytes long.
* **Parts of the host protocol are untested at the top level.** The
  testbench host does not send an IDLE word every 128 forward words, and
  two tests drive the restart rule and the soft-reset pulse directly
  instead of through the host model.

Verification not complete
~~~~~~~~~~~~~~~~~~~~~~~~~

* Line coverage of the full design has not been measured. The one figure,
  55 %, came from an early trial with stub units.
* The smoke test on the synthesized netlist builds but runs for hours and
  has not passed.
* ``tb-top-full`` and ``make full`` have not been run as whole targets. The
  four receive and duplex tests were run at full length one by one, at
  commit 165dd4c.

Other open items do not reach the pins: several units are over their LUT
estimates, the queue manager takes reader strobes during its free page
fill, and the Murphi models are limited in size. They are listed in the
README.
