KBD slice specification
=======================

The KBD slice is one lattice-reduction-aided K-best MIMO detector of a 5G uplink baseband.
The pool scheduler sends it resource-block groups of four layers on a 128-bit AXI4-Stream at
245.76 MHz. For each group the slice reduces the 4x4 complex channel with sorted QR and complex
LLL, then searches every received vector of the group in the reduced integer domain and sends
max-log LLRs of 5 bits to the LDPC decoder on a second 128-bit stream at the core clock of
850 MHz. The baseband carries 16 slices.

The block is laid out flat on ASAP7 with eight SRAM macros and about 50,000 placed standard
cells. Ports, packet formats and the behaviour seen at the ports are given in the interface
specification, "KBD slice interface". This document gives the architecture, the arithmetic,
the timing and the floorplan that the RTL and the flow implement.

Names
-----

The locked limits, the SDC files and the sign-off configuration use these names.

========================  =====================================================================
Item                      Name
========================  =====================================================================
Top module and level      ``kbd_slice``
Core clock                ``core_clk``, 850 MHz (1.176 ns)
Ingress clock             ``ingress_clk``, 245.76 MHz (4.069 ns), asynchronous to ``core_clk``
Resets                    ``core_rst_n``, ``ingress_rst_n``, active low
Modes                     ``func``, and ``shift`` with both clock ports at 100 MHz
Ingress stream            ``s_axis_*`` on ``ingress_clk``
LLR stream                ``m_axis_*`` on ``core_clk``
Scan                      ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
Sizing parameter          ``KBEST`` in ``kbd_pkg``
Throughput figure         ``FIGURE mvectors_per_s`` of the workload run
========================  =====================================================================

Data flow
---------

Every beat crosses from the ingress clock to the core clock in one asynchronous FIFO. The parser
reads it, keeps the configuration, collects the three channel-matrix beats of a group in the H
buffer and writes each received vector into the staging buffer. When a group's channel matrix is
complete, the parser gives it a context slot (the group's sequence number modulo 256) and appends a
descriptor for the search.

The reduction engine takes the channel matrix, scales each stream's column so that every
constellation point has odd integer coordinates, runs sorted QR and complex LLL, and writes one
768-bit context word per group into six 256x128 macros. The search reads a vector from the
staging buffer when its group's context is in the store, rotates it by Q^H, and runs a K-best
search over four layers in the reduced integer domain. The back-transform maps each final
candidate through the unimodular transform T, drops candidates outside the constellation and forms
max-log LLRs. The egress FIFO and output register drive the LLR stream.

The arithmetic and cycle schedule of each unit are specified in the chapters below.

==========================  ============================================  =====================
Unit                        Function                                      Clock
==========================  ============================================  =====================
``u_ingress_fifo``          8-entry asynchronous FIFO, reset handshakes   both
``u_parser``                configuration, H buffer, descriptor queue     parser gate
``u_reduce``                sorted QR, complex LLL, context formatter     reduce gate
``u_context_store``         six ``fakeram_256x128``, write and capture    context gate
``u_staging``               ``fakeram_256x64`` and ``fakeram7_256x32``    staging gate
``u_search``                issue, rotation, four layer units             search gate
``u_llr``                   back-transform and max-log LLR                LLR gate
``u_egress``                egress FIFO, output register, credits         egress gate
``u_clock_ctrl``            unit clock gates and their enables            ``core_clk``
==========================  ============================================  =====================

.. include:: plan/ingress.rst

.. include:: plan/reduction.rst

.. include:: plan/search.rst

.. include:: plan/llr.rst

.. include:: plan/physical.rst

.. include:: plan/compact.rst
