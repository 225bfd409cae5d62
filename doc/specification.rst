Egress buffer FPGA specification
================================

The FPGA takes transmit frames from the network processor over the forward
link, stores them per port in a paged buffer protected by SECDED, and sends
them through eight RGMII MACs. Frames received by the MACs return to the
processor over the return link. The device is the LFE5U-85F in CABGA554,
closed on speed grade 8 and then on grade 7.

Sizes and codes shared by the RTL are in ``rtl/hnic_pkg.sv``. This document
gives every rule that a testbench needs. Where the two disagree, this document
is wrong and must be fixed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``ref_clk``
     - 25 MHz
     - oscillator on the PLL A input pin (bank 7)
     - PLL A reference only
   * - ``core_clk``
     - 75 MHz
     - PLL A, VCO 750 MHz, CLKOP divide 10
     - global
   * - ``tx_clk``
     - 125 MHz
     - PLL A, CLKOS divide 6
     - global
   * - ``rx_clk[0..7]``
     - 125 MHz +-100 ppm
     - PHY RXC pins
     - global, one each
   * - ``lrx_eclk``
     - 240 MHz
     - forwarded link clock on a PCLK pair (bank 6)
     - left edge clock
   * - ``lrx_clk``
     - 120 MHz
     - CLKDIVF of ``lrx_eclk``
     - global
   * - ``ltx_eclk``
     - 240 MHz
     - PLL B, fed from PLL A ``core_clk``
     - right edge clocks, banks 2 and 3
   * - ``ltx_clk``
     - 120 MHz
     - CLKDIVF of ``ltx_eclk``
     - global

PLL B takes its reference from ``core_clk`` with CLKI_DIV 5, CLKFB_DIV 16 and
CLKOP_DIV 3. Its phase detector then runs at 15 MHz and its VCO at 720 MHz.
A 25 MHz reference cannot make 240 MHz with a phase detector at or above the
10 MHz minimum of the ECP5 PLL, because 240 / 25 = 48 / 5 needs CLKI_DIV 5 or
a multiple of it. PLL B is therefore held in reset until PLL A has locked.

.. include:: spec/clocks_resets.rst

.. include:: spec/link.rst

.. include:: spec/link_model.rst

.. include:: spec/link_rx.rst

.. include:: spec/buffer.rst

.. include:: spec/pipeline_model.rst

.. include:: spec/mac.rst

.. include:: spec/return.rst

.. include:: spec/units.rst

.. include:: spec/budgets.rst

.. include:: spec/pins.rst

.. include:: spec/model.rst

.. include:: spec/model_tests.rst

.. include:: spec/verification.rst

Requirements that do not apply
------------------------------

The requirement that an IR-drop limit is shared out between the levels of a
hierarchy applies to a chip's power grid. The FPGA's supply network is
fixed by the device, and the image has no power grid of its own to design or
analyse, so no split is made.
