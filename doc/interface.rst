BUSHTIT-VMC interface
=====================

``bushtit_vmc`` takes primitives on a valid/ready intake port, sends one 256-bit record per visible copy to the
rasterizer of its view against per-view credits, and sends copies that need clipping, whole, on a valid/ready clip port.
View state is written over a 32-bit AHB-Lite slave on the fabric clock. This document gives everything that can be
observed at the ports and registers. The arithmetic of records and clip transfers is given in the specification
(doc/specification.rst).

Ports
-----

======================= === ===== ===== ==========================================================
port                    dir width edge  meaning
======================= === ===== ===== ==========================================================
``core_clk``            in  1     north core clock, 1.0 GHz
``fab_clk``             in  1     north fabric clock, 400 MHz, asynchronous to ``core_clk``
``core_rst_n``          in  1     north core reset, active low, asynchronous assertion
``fab_rst_n``           in  1     north fabric reset, active low, asynchronous assertion
``in_valid``            in  1     west  a primitive is offered
``in_ready``            out 1     west  the primitive is taken on this edge if ``in_valid``
``in_prim``             in  416   west  three vertices, view mask, handle
``rast_valid``          out 1     east  a record is sent on this edge
``rast_view``           out 4     east  view of the record
``rast_record``         out 256   east  the record
``rast_credit``         in  16    east  each cycle with bit v high returns one credit of view v
``clip_valid``          out 1     south a copy is offered
``clip_ready``          in  1     south the copy is taken on this edge if ``clip_valid``
``clip_view``           out 4     south view of the copy
``clip_version``        out 2     south view-state version of the copy
``clip_handle``         out 16    south attribute handle
``clip_vertex``         out 384   south vertex k at [128k+127:128k] as x, y, z, w'
``ahb_hsel`` and others in        north AHB-Lite slave inputs, on ``fab_clk``
``ahb_hreadyout``,
``ahb_hresp``,
``ahb_hrdata``          out       north AHB-Lite slave outputs, on ``fab_clk``
``scan_en``             in  1     north scan shift enable, 0 in functional mode
``scan_in``             in  8     north scan chain inputs
``scan_out``            out 8     north scan chain outputs
======================= === ===== ===== ==========================================================

All core-side ports are sampled and driven on the rising edge of ``core_clk``. Port timing budgets outside the block are
450 ps for the intake port, 500 ps for the clip port, 650 ps for the raster port and 1.0 ns for AHB-Lite, each way.

Intake port
-----------

A primitive is transferred on a rising edge of ``core_clk`` where ``in_valid`` and ``in_ready`` are both high.
``in_prim`` must be stable while ``in_valid`` is high and not yet taken. ``in_ready`` does not depend on ``in_valid``.

The intake holds two primitives. ``in_ready`` is low while the core is in reset (see Resets) and while both intake
entries are full. A primitive waits in the intake until the store has a free entry and every FIFO of its mask has room for one more
entry (sixteen queued per view), so up to two primitives beyond the sixteen queued for a view can be taken while that
view is stalled. A primitive with an empty mask is dropped in its turn, so it holds an intake entry while a primitive
ahead of it waits. It produces nothing and changes no count.

A primitive takes the value of CURRENT_VERSION at its handshake. A write to CURRENT_VERSION that completes in the same
cycle as a handshake does not apply to that primitive.

Raster port
-----------

A record is sent on each edge where ``rast_valid`` is high. There is no ready. The block sends a record of view v only
when it holds a credit of view v, and each view starts with 16 credits after a core reset. Each ``core_clk`` cycle with
``rast_credit[v]`` high returns one credit of view v, so credits returned back to back hold the bit high. Credits of
several views can come in one cycle. A return in the same cycle as an issue of that view is counted, so the view holds
the same number of credits after that cycle.

Records of one view leave in the order their primitives were taken. Records of different views interleave in an order
set by a round robin over the views that have work and credit.

A credit returned when the view already holds 16 is dropped and sets the view's bit in CREDIT_ERROR. Pulses while
the core is in reset (see Resets) are ignored. The rasterizers' queues must be reset together with
``core_rst_n``, so that no credit of a record sent before the reset comes back after it.

Clip port
---------

A copy is transferred on a rising edge where ``clip_valid`` and ``clip_ready`` are both high. While ``clip_valid`` is high
and ``clip_ready`` low, the copy and its fields are held. Copies leave in the order of their clip decisions. Copies of one
view keep primitive order. While the clip buffer is full, the block issues no further copies of any view, so the raster
port stalls too.

AHB-Lite slave
--------------

Software reaches the block through one AHB-Lite slave on ``fab_clk``. It programs the view-state words, the
current version and the back-face culls, and it reads the version counts and the credit errors. Each transfer is
carried to ``core_clk`` and back by a four-phase handshake, so the bus sees wait states until the core has answered.
Transfers are taken one at a time, in bus order.

AHB-Lite ports
~~~~~~~~~~~~~~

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
  core answers with OKAY or ERROR. The write data is taken once, at the end of the first cycle of the data phase,
  or later if the acknowledge of the previous transfer is still up then, and held until the core has answered.
- Any other size, and an unaligned address, get ERROR from the bridge without reaching the core.

ERROR takes two cycles, the first with ``ahb_hreadyout`` low and the second with it high, both with ``ahb_hresp``
high. A transfer that gets ERROR changes nothing in the block, except where a reset says otherwise (see Resets).

With ``core_clk`` at 1.0 GHz a single transfer takes 5 wait states in simulation (4 or 5 at release 1.2's 1.2 GHz),
and 5 to 7 when transfers come back to back, at either clock, because a new transfer waits until the acknowledge of
the previous one has fallen. In silicon a synchronizer can add a cycle when it samples a changing input, and a
view-state commit waits for a cycle in which the scheduler does not read the macro. The count is therefore not fixed,
and a bus model should accept any number of wait states.

Register map
------------

Bits not listed read as 0 and ignore writes. Release 1.3.1 adds one field, KEEP_ZERO in bit 8 of CURRENT_VERSION,
which reads as 0 and ignores writes in every other release. Since releases 1.0 to 1.3 ignore that bit, software
written for them may set it by accident: software writes 0 to bit 8 unless it wants KEEP_ZERO. With bit 8 written
0, release 1.3.1 behaves exactly as release 1.1.

=============== ================= ====== ======= =============================================================
address         name              access reset   fields
=============== ================= ====== ======= =============================================================
0x000 - 0x7FF   VSTATE            W      none    view-state word, ``haddr[10:9]`` version, ``[8:5]`` view,
                                                 ``[4:2]`` word, reads return 0
0x800           CURRENT_VERSION   RW     0       [1:0] version given to primitives at intake;
                                                 [8] KEEP_ZERO (release 1.3.1): zero-area copies are sent to
                                                 the raster port with area +0.0 and ``front`` 0, not culled
0x804           CULL_BACK         RW     0       [15:0] bit v culls back faces of view v
0x808           STATUS            R      0       [3:0] bit n set while VERSION_COUNT n is not zero
0x80C           CREDIT_ERROR      R/W1C  0       [15:0] credit overflow of view v, sticky, cleared by a 1
0x810 - 0x81C   VERSION_COUNT     R      0       [12:0] copies of version n taken and not yet culled or sent,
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
- a VSTATE write of word 7 when a scissor bound of the entry is above 16383: xmin or ymin in the staged word 6, or
  xmax or ymax in the word 7 written. Release 1.0 tests bits [15:14] and [31:30] of both words. Release 1.1 tests bit
  [14] and bits [31:30] of word 6, and bits [15:14] and [31:30] of word 7, since bit [15] of word 6 is ``front_cw``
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

A clear STATUS bit means that no copy of the version is left in the block: each has been culled, rejected, or sent
on the raster or clip port. Records and clipped copies of that version may still be queued in the rasterizers and the
clipper, which form depth and attributes from the version. Software must also wait until those units are done with
the version before it changes any state of it that they use. The block itself gives no signal for that.

Version counts
~~~~~~~~~~~~~~

A primitive takes CURRENT_VERSION at its intake handshake, and the count of that version rises by the number of
its copies (1 to 16). It falls by one as each copy leaves the block: when it is trivially rejected, culled in setup,
or transferred on the raster port or the clip port. A copy that waits in the clip buffer with ``clip_ready`` low is
still counted. The count moves within three ``core_clk`` cycles of the event. The counts are 13 bits wide and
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
CULL_BACK against copies in flight  each copy is judged under exactly one value, old or new. A primitive
                                    accepted after the write's OKAY is judged under the new value. For
                                    copies already in the block the choice is free, so software that needs
                                    a set outcome writes CULL_BACK while STATUS is 0
KEEP_ZERO against copies in flight  (release 1.3.1) as CULL_BACK: each copy is judged under exactly one
                                    value, and a primitive accepted after the write's OKAY under the new one
=================================== =======================================================================

A write to CURRENT_VERSION sets both of its fields: software that changes the version keeps KEEP_ZERO by writing it
as it stands, and software that changes KEEP_ZERO writes the current version with it. Reset sets both fields to 0.

Resets
------

Each clock domain has its own reset synchronizer and, behind it, a second two-flop synchronizer of ordinary flops, so
that a domain enters and leaves reset only on its own clock edges (see the specification, Resets). Counting rising
edges of the domain's clock after the reset port changes:

- the domain enters reset on the second edge after the port falls, or the third when the fall comes within a flop's
  setup window before the first edge. Its ports and logic take part in transfers as usual on the edges before;
- the domain leaves reset on the fourth edge after the port rises, or the fifth when the rise comes within a flop's
  setup window. Its ports can complete a transfer from the next edge on.

The bridge also sees ``core_rst_n`` through a synchronizer of its own on ``fab_clk`` followed by two ordinary flops,
with the same edge counts.

Core reset alone
~~~~~~~~~~~~~~~~

- ``in_ready``, ``rast_valid`` and ``clip_valid`` are low from the edge on which the core enters reset until the edge
  on which it leaves it, so no transfer completes while the core is in reset. A transfer on an earlier edge completes
  and is then lost with the rest of the core's state.
- The store, FIFOs, lane and clip buffer are emptied, and every view gets 16 credits. Credit pulses are ignored while the
  core is in reset. The rasterizers' queues must be reset together with ``core_rst_n``, so that no credit of a record
  sent before the reset comes back after it.
- CURRENT_VERSION, CULL_BACK, CREDIT_ERROR and the version counts return to 0, and the staging is emptied.
- The view-state macro keeps its contents.
- A transfer waiting for the core gets ERROR, and the bridge withdraws its request.
- Transfers get ERROR until the bridge sees the core out of reset. An address phase taken up to the third rising edge
  of ``fab_clk`` after ``core_rst_n`` rises gets ERROR, one on the fourth may, and from the fifth edge on transfers
  are carried as usual.

A write can take effect in the core and still get ERROR, when the core answered it just before the reset
and the bridge saw the reset first. A view-state commit is then in the macro, and a register write is undone by
the reset itself. After a core reset, software should write again the entries it was committing.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- While the bridge is in reset it drives ``ahb_hreadyout`` low and ``ahb_hresp`` low (OKAY wait states) and takes no
  address phase. A master in a data phase with the block therefore waits, and so does one that presents an address
  phase to the block while another slave drives ``ahb_hready`` high.
- The bridge owes a response to a data phase that was in progress when it entered reset (a transfer waiting for the
  core, or the first cycle of an ERROR), and to one whose address phase the bus completed while it was in reset. On
  the edge on which it leaves reset, it starts a two-cycle ERROR response for that data phase, and then returns to
  idle. If ``ahb_hready`` is high in the first of those cycles, the block is not the slave of the data phase on the bus;
  the bridge then takes an address phase offered in that cycle as usual, and otherwise goes idle.
- A transfer that the core has already taken completes in the core, and its effect stays, although the bus sees ERROR
  for it. When the master is reset with the fabric, the word written can be the value that the bus carried after the
  master's reset. Software rewrites such a register, or such an entry from word 0, after a fabric reset.
- The first transfer after the reset waits until the acknowledge of that earlier transfer has fallen, so it never
  takes the earlier answer.
- A fabric reset during which ``core_rst_n`` is low at any time is one of the whole bus until the bridge leaves reset,
  as at power-up, and the bridge owes no response: the master must then be reset too, or hold no transfer to the
  block. The master then offers the block no address phase until the bridge has left reset (the fourth or fifth rising
  edge of ``fab_clk`` after ``fab_rst_n`` rises), so its first transfer starts on the next edge or later. This also
  fixes the bridge's state after power-up.

AHB-Lite asks a slave to drive HREADYOUT high during reset, which assumes that the slave and its master are reset
together. Here the fabric reset can come alone, so ``ahb_hreadyout`` is low in reset instead. An interconnect must not
select the block for the data phase of the transfers that follow its own reset; the usual default slave does this.

Minimum reset widths
~~~~~~~~~~~~~~~~~~~~

Both ``core_rst_n`` and ``fab_rst_n`` must stay low for at least 8 cycles of ``fab_clk`` (20 ns) and 8 cycles of
``core_clk``. The bridge needs far less. The counts run from the falling edge of the reset, with 2.5 ns per ``fab_clk``
cycle, 1 ns per ``core_clk`` cycle, 1 ns for the longest path between the domains, and one extra cycle wherever a
synchronizer may miss a changing input.

For a core reset, the request must be low at the core's request synchronizer before the core leaves reset:

================================================================================== =========
step                                                                               time (ns)
================================================================================== =========
the bridge sees the core reset, at most three fab_clk edges                         7.5
the bridge drops its request on the next edge                                      2.5
the request reaches the core's synchronizer                                        1.0
one core_clk cycle, so that the core's first sample after the release has settled  1.0
total, against 20 ns                                                               12.0
================================================================================== =========

For a fabric reset, the acknowledge of any transfer that the core took before the reset must be low for good
before the bridge leaves reset and samples it for its first new request:

================================================================================== =========
step                                                                               time (ns)
================================================================================== =========
the bridge enters reset and drops its request, at most three fab_clk edges         7.5
the request reaches the core's synchronizer                                        1.0
the core sees it low, at most three core_clk edges                                 3.0
the core drops its acknowledge on the next edge, or never raises it                1.0
total, against 20 ns                                                               12.5
================================================================================== =========

A core reset of 8 cycles of ``core_clk`` alone (8 ns) would be too short for both cases, so the 20 ns bound
is the one that applies. The core finishes a transfer whose request was withdrawn without raising its acknowledge,
so the second case does not depend on how long a commit waits for the macro.
