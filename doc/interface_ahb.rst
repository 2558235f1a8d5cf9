AHB-Lite port, registers and resets
===================================

Software reaches the block through one AHB-Lite slave on ``fab_clk``. It programs the view-state words, the
current version and the back-face culls, and it reads the version counts and the credit errors. Each transfer is
carried to ``core_clk`` and back by a four-phase handshake, so the bus sees wait states until the core has answered.
Transfers are taken one at a time, in bus order.

Ports
-----

========================= ===== ===== ==========================================================
port                      dir   width meaning
========================= ===== ===== ==========================================================
``fab_clk``               in    1     bus clock, 400 MHz, asynchronous to ``core_clk``
``fab_rst_n``             in    1     bus reset, active low, asserted asynchronously
``core_rst_n``            in    1     core reset, active low, asserted asynchronously
``ahb_hsel``              in    1     slave select
``ahb_haddr``             in    12    byte address
``ahb_htrans``            in    2     IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``            in    1     write when high
``ahb_hsize``             in    3     transfer size, 2 (word) is the only one served
``ahb_hwdata``            in    32    write data, in the data phase
``ahb_hready``            in    1     bus ready, from the interconnect
``ahb_hreadyout``         out   1     low for a wait state
``ahb_hresp``             out   1     high for ERROR
``ahb_hrdata``            out   32    read data, valid in the last cycle of an OKAY read
========================= ===== ===== ==========================================================

There is no ``HBURST``, ``HPROT`` or ``HMASTLOCK``. NONSEQ and SEQ are handled alike, and bit 0 of ``ahb_htrans``
is not used.

Transfers
---------

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. The data phase then
depends on the transfer:

- IDLE and BUSY transfers, and cycles with ``ahb_hsel`` low, get OKAY with no wait state.
- A word transfer (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) is carried to the core, and the bus waits until the
  core answers with OKAY or ERROR. The write data is taken from the data phase.
- Any other size, and an unaligned address, get ERROR from the bridge without reaching the core.

ERROR takes two cycles, the first with ``ahb_hreadyout`` low and the second with it high, both with ``ahb_hresp``
high. A transfer that gets ERROR changes nothing in the block, except where a reset says otherwise (see Resets).

A single transfer takes 5 wait states in simulation, and 5 to 7 when transfers come back to back, because a new
transfer waits until the acknowledge of the previous one has fallen. In silicon a synchronizer can add a cycle when
it samples a changing input, and a view-state commit waits for a cycle in which the scheduler does not read the
macro. The count is therefore not fixed, and a bus model should accept any number of wait states.

Register map
------------

Bits not listed read as 0 and ignore writes.

=============== ================= ====== ======= =============================================================
address         name              access reset   fields
=============== ================= ====== ======= =============================================================
0x000 - 0x7FF   VSTATE            W      none    view-state word, ``haddr[10:9]`` version, ``[8:5]`` view,
                                                 ``[4:2]`` word, reads return 0
0x800           CURRENT_VERSION   RW     0       [1:0] version given to primitives at intake
0x804           CULL_BACK         RW     0       [15:0] bit v culls back faces of view v
0x808           STATUS            R      0       [3:0] bit n set while VERSION_COUNT n is not zero
0x80C           CREDIT_ERROR      R/W1C  0       [15:0] credit overflow of view v, sticky, cleared by a 1
0x810 - 0x81C   VERSION_COUNT     R      0       [12:0] copies of version n queued or in flight,
                                                 n = (haddr - 0x810) / 4
=============== ================= ====== ======= =============================================================

The fields of the eight words of a view-state entry are listed in the specification (Primitive and view-state
layout).

ERROR responses
~~~~~~~~~~~~~~~

Each of these gets ERROR and changes nothing:

- a size other than 2, or ``haddr[1:0]`` not 0
- an address from 0x820 to 0xFFF, read or write
- a write to STATUS or VERSION_COUNT
- a VSTATE write to the current version, or to a version whose count is not zero
- a VSTATE write of word 7 unless words 0 to 6 of the same entry are staged
- any transfer while the core is in reset (see Resets)

Programming the view state
--------------------------

The core keeps one staging word of words 0 to 6, tagged with its entry {version, view} and a mask of the words
written. Software writes an entry as follows:

1. Write words 0 to 6 of the entry, in any order. A word may be written again, and the last value counts.
2. Write word 7. It commits the whole entry to the macro in one write, clears the mask and gets OKAY.
3. Switch CURRENT_VERSION to the version written, once all its views are done.

A write of words 0 to 6 to another entry restarts the staging with that entry, so the words staged before are lost
and a later word 7 of the old entry gets ERROR. Entries must therefore be written one after the other, not field by
field across views. A rejected write leaves the staging as it was.

A version is busy while it is current or while its count is not zero. Before rewriting an old version, software
waits until its STATUS bit is clear. Words staged for a version that becomes busy stay staged, but word 7 gets
ERROR until the version is free again.

Version counts
~~~~~~~~~~~~~~

A primitive takes CURRENT_VERSION at its intake handshake, and the count of that version rises by the number of
its copies (1 to 16). It falls by one as each copy reads its view-state word. The counts are 13 bits wide and
never wrap in use (at most 256 store entries of 16 copies, plus the intake register).

Requests that meet
~~~~~~~~~~~~~~~~~~

=================================== =======================================================================
case                                outcome
=================================== =======================================================================
CREDIT_ERROR clear against a set    a write of 1 to bit v in the core cycle in which the scheduler signals
                                    an overflow of view v leaves the bit set
count increase and decrease         both apply when they come in one cycle, also for one version
CURRENT_VERSION against intake      a primitive accepted up to the core cycle of the write takes the old
                                    version, later ones the new
commit against a copy's read        the read goes first and the commit waits for a cycle without a read.
                                    No copy reads the committed entry, because its version is not busy.
=================================== =======================================================================

Resets
------

Each clock domain has its own reset synchronizer, so the bridge leaves a reset on the second rising edge of its
clock after the reset port rises. It also sees ``core_rst_n`` through a synchronizer of its own on ``fab_clk``,
which asserts at once.

Core reset alone
~~~~~~~~~~~~~~~~

- CURRENT_VERSION, CULL_BACK, CREDIT_ERROR and the version counts return to 0, and the staging is emptied.
- The view-state macro keeps its contents.
- A transfer waiting for the core gets ERROR, and the bridge withdraws its request.
- Transfers get ERROR until the bridge sees the core out of reset. An address phase taken on the first or second
  rising edge of ``fab_clk`` after ``core_rst_n`` rises gets ERROR, one on the third may, and from the fourth edge
  on transfers are carried as usual.

A write can take effect in the core and still get ERROR, when the core answered it just before the reset
and the bridge saw the reset first. A view-state commit is then in the macro, and a register write is undone by
the reset itself. After a core reset, software should write again the entries it was committing.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- The bridge returns to idle at once and drives ``ahb_hreadyout`` high and ``ahb_hresp`` low.
- A transfer that the core has already taken completes in the core, and its effect stays. No response is given for
  it.
- The first transfer after the reset waits until the acknowledge of that earlier transfer has fallen, so it never
  takes the earlier answer.
- The bridge takes an address phase from the third rising edge of ``fab_clk`` after ``fab_rst_n`` rises (the fourth
  when the release falls in the setup window of the first edge). An address phase on an earlier edge is not
  served, so the master must keep ``ahb_htrans`` IDLE until then. A master whose reset is released by a synchronizer
  of two or more stages on ``fab_clk`` does so.

Minimum reset widths
~~~~~~~~~~~~~~~~~~~~

Both ``core_rst_n`` and ``fab_rst_n`` must stay low for at least 8 cycles of ``fab_clk`` (20 ns) and 8 cycles of
``core_clk``. The bridge needs far less. We count from the falling edge of the reset, with 2.5 ns per ``fab_clk``
cycle, 1 ns per ``core_clk`` cycle, 1 ns for the longest path between the domains, and one extra cycle wherever a
synchronizer may miss a changing input.

For a core reset, the request must be low at the core's request synchronizer before the core leaves reset:

================================================================================== =========
step                                                                               time (ns)
================================================================================== =========
the bridge registers the core reset, at most two fab_clk edges                     5.0
the bridge drops its request on the next edge                                      2.5
the request reaches the core's synchronizer                                        1.0
one core_clk cycle, so that the core's first sample after the release has settled  1.0
total, against 20 ns                                                               9.5
================================================================================== =========

For a fabric reset, the acknowledge of any transfer that the core took before the reset must be low for good
before the bridge leaves reset and samples it for its first new request:

================================================================================== =========
step                                                                               time (ns)
================================================================================== =========
the bridge drops its request on the first fab_clk edge                             2.5
the request reaches the core's synchronizer                                        1.0
the core sees it low, at most three core_clk edges                                 3.0
the core drops its acknowledge on the next edge, or never raises it                1.0
total, against 20 ns                                                               7.5
================================================================================== =========

A core reset of 8 cycles of ``core_clk`` alone (8 ns) would be too short for the first case, so the 20 ns bound
is the one that applies. The core finishes a transfer whose request was withdrawn without raising its acknowledge,
so the second case does not depend on how long a commit waits for the macro.
