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
image is release 1.0, commit f1c62a5, on speed grade 8 (``runs/release-1.0``).
The clock loads and the placement picture are from run nine (commit
a0ab204), whose placement differs from the release only in detail.

.. include:: pins_banks.rst

.. include:: board.rst

.. include:: clocks.rst

.. include:: bringup.rst

.. include:: placement.rst

.. include:: timing.rst

.. include:: known_issues.rst
