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
``rast_credit``         in  16    east  a one-cycle pulse on bit v returns one credit of view v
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

``in_ready`` is low while the core is in reset, while the store has no free entry, and while any view in the offered
primitive's mask has a full FIFO (sixteen entries queued). A primitive with an empty mask is taken and dropped. It
produces nothing and changes no count.

A primitive takes the value of CURRENT_VERSION at its handshake. A write to CURRENT_VERSION that completes in the same
cycle as a handshake does not apply to that primitive.

Raster port
-----------

A record is sent on each edge where ``rast_valid`` is high. There is no ready. The block sends a record of view v only
when it holds a credit of view v, and each view starts with 16 credits after a core reset. The rasterizer returns a
credit with a one-cycle pulse on ``rast_credit[v]``. Pulses of several views can come in one cycle. A return in the same
cycle as an issue of that view is counted, so the view holds the same number of credits after that cycle.

Records of one view leave in the order their primitives were taken. Records of different views interleave in an order
set by a round robin over the views that have work and credit.

A credit returned when the view already holds 16 is dropped and sets the view's bit in CREDIT_ERROR. Pulses while
``core_rst_n`` is low, and in the cycle it is released, are ignored. The rasterizers' queues must be reset together with
``core_rst_n``, so that no credit of a record sent before the reset comes back after it.

Clip port
---------

A copy is transferred on a rising edge where ``clip_valid`` and ``clip_ready`` are both high. While ``clip_valid`` is high
and ``clip_ready`` low, the copy and its fields are held. Copies leave in the order of their clip decisions. Copies of one
view keep primitive order. While the clip buffer is full, the block issues no further copies of any view, so the raster
port stalls too.

Resets
------

``core_rst_n`` and ``fab_rst_n`` assert asynchronously and are released synchronously inside the block. Each must stay
low for at least 8 cycles of ``fab_clk`` and 8 cycles of ``core_clk``.

- While ``core_rst_n`` is low, ``in_ready``, ``rast_valid`` and ``clip_valid`` are low from the edge at which it falls,
  so no transfer completes. The store, FIFOs, lane and clip buffer are emptied, every view gets 16 credits, and the
  staging word, version counts, CURRENT_VERSION, CULL_BACK and CREDIT_ERROR are cleared. The view-state macro keeps its
  contents.
- AHB transfers pending or arriving while the core is in reset get ERROR.
- ``fab_rst_n`` alone returns the AHB-Lite slave to idle. The core side is not reset. A transfer already seen by the core
  may still take effect there.
- After ``core_rst_n`` rises, ``in_ready`` can be high in the third cycle of ``core_clk``. After ``fab_rst_n`` rises, the
  first AHB transfer is accepted and waits until the bridge is idle.
