Egress buffer FPGA hand-off
===========================

The FPGA is the 8-port gigabit egress buffer of the SmartNIC, on the
LFE5U-85F in CABGA554. It takes transmit frames from the network processor
over an 18-lane LVDS link, buffers them per port and sends them through
eight RGMII PHYs, and it returns received frames over a second link.
Registers are reached only through the links. These notes give the board
team and the host software team what they need from the FPGA side. The
interface document holds the register map and the link protocol, and the
specification holds the design.

Every measured figure names the run and commit it comes from. The released
image is release 1.2, commit 5729ddc (``runs/release-1.2``).

One image serves both speed grades. ``hornfels_top.bit`` of the committed
seed of the grade-7 placement goes on every part, grade 7 or grade 8,
because speed binning bounds only the slow end of a part and nothing on
the board tells the grades apart. Its receive taps close every pin budget
with the grade-7 and the grade-8 delays of that placement (*Timing and
budgets*). The grade-8 placement of the same netlist is built and reported
beside it, but it is not shipped.

.. include:: pins_banks.rst

.. include:: board.rst

.. include:: clocks.rst

.. include:: bringup.rst

.. include:: placement.rst

.. include:: timing.rst

.. include:: known_issues.rst
