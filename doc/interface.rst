Adularia-DQ interface specification
===================================

This document gives everything that is seen at the ports and registers of
``dq_quant``, and the internal boundary between the shared part and each
``dq_engine``. The arithmetic is in the Adularia-DQ quantizer specification.

Ports
-----

Lane ``k`` occupies bits ``[W*k + W - 1 : W*k]`` of a lane vector whose field is
``W`` bits wide. Budgets are the external delays, counted from the mean clock
arrival at the port registers.

========================  ===  =========  ========  =========  ==========================================================
port                      dir  width      clock     budget     meaning
========================  ===  =========  ========  =========  ==========================================================
``clk_core``              in   1                               core clock, 850 MHz
``clk_cfg``               in   1                               configuration clock, 200 MHz, asynchronous to ``clk_core``
``rst_core_n``            in   1                               core reset, active low, asynchronous assertion
``rst_cfg_n``             in   1                               configuration reset, active low, asynchronous assertion
``coef_valid``            in   4          clk_core  470 ps     lane holds a coefficient
``coef_ready``            out  4          clk_core  470 ps     lane's skid register is empty
``coef_data``             in   64         clk_core  470 ps     coefficient, two's complement, 16 bits a lane
``coef_first``            in   4          clk_core  470 ps     first coefficient of a block; the descriptor is sampled with it
``coef_size``             in   16         clk_core  470 ps     log2 of the block's coefficient count (0 to 10), 4 bits a lane
``coef_comp``             in   8          clk_core  470 ps     component: 0 luma, 1 Cb, 2 Cr (3 is taken as chroma), 2 bits a lane
``coef_qp``               in   24         clk_core  470 ps     QP, 0 to 63, 6 bits a lane
``coef_last``             in   40         clk_core  470 ps     scan position of the first coefficient sent, 10 bits a lane; the block has ``coef_last + 1`` coefficients
``coef_ctx``              in   4          clk_core  470 ps     context buffer of the block's CTU
``lvl_valid``             out  4          clk_core  530 ps     lane holds a level
``lvl_data``              out  64         clk_core  530 ps     level, two's complement, 16 bits a lane
``lvl_first``             out  4          clk_core  530 ps     level of a block's first coefficient
``lvl_last``              out  4          clk_core  530 ps     level of a block's last coefficient
``ctx_valid``             in   1          clk_core  590 ps     context-state word present
``ctx_ready``             out  1          clk_core  590 ps     word accepted when both are high
``ctx_data``              in   64         clk_core  590 ps     four 16-bit context states
``ctx_buf``               in   1          clk_core  590 ps     buffer being loaded
``ctx_last``              in   1          clk_core  590 ps     last word of the load
``cfg_req``               in   1          clk_cfg   2.5 ns     four-phase request
``cfg_we``                in   1          clk_cfg   2.5 ns     write when high, read when low
``cfg_addr``              in   16         clk_cfg   2.5 ns     byte address
``cfg_wdata``             in   32         clk_cfg   2.5 ns     write data
``cfg_ack``               out  1          clk_cfg   2.5 ns     four-phase acknowledge
``cfg_rdata``             out  32         clk_cfg   2.5 ns     read data, valid while ``cfg_ack`` is high
``scan_en``               in   1                               shift enable; also opens every clock gate
``scan_in``               in   19                              chain inputs
``scan_out``              out  19                              chain outputs
========================  ===  =========  ========  =========  ==========================================================

Every ready is driven from a flop, so no path runs from an input port to an
output port. ``scan_in[n]`` and ``scan_out[n]`` are chain ``n``: chains ``4k``
to ``4k + 3`` belong to engine ``k``, chains 16 and 17 to the top's
``clk_core`` flops, and chain 18 to its ``clk_cfg`` flops.

Coefficient input
~~~~~~~~~~~~~~~~~

A word is transferred on a rising edge of ``clk_core`` at which ``coef_valid``
and ``coef_ready`` are both high. Once ``coef_valid`` is high the source holds
the word until it is transferred. Each lane has a one-word skid register ahead
of its port register, and ``coef_ready`` is high exactly when the skid register
is empty.

A block's first word (``coef_first`` high) goes straight to the port register
when the engine is enabled, its rate table is current for ``coef_ctx`` and that
buffer is not loading. Otherwise it waits in the skid register, ``coef_ready``
falls, and the word moves to the port register once the conditions hold (at
the third ``clk_core`` edge after the edge at which ``ctx_ready`` rises at the
end of the pass that served it). The rest of the block must follow on
consecutive cycles. ``coef_ready`` stays high inside a block.

Level output
~~~~~~~~~~~~

Each level leaves exactly ``LATENCY = 72`` cycles after its coefficient was
loaded into the west port register. A word transferred while the skid register
is empty is loaded at its transfer edge. A word that waited in the skid
register is loaded at the ``clk_core`` edge that raises ``coef_ready`` again.
``lvl_valid`` has no ready, so the entropy coder must take every level.
``lvl_first`` and ``lvl_last`` mark the block's first and last level (both on a
one-coefficient block). ``lvl_first`` and ``lvl_last`` are low while
``lvl_valid`` is low. ``lvl_data`` holds the lane's last level while
``lvl_valid`` is low. After a core reset, ``lvl_data`` is undefined until the
lane's first level.

Context-state load
~~~~~~~~~~~~~~~~~~

A load writes 64-bit words into the buffer named by ``ctx_buf`` at addresses 0,
1, 2 and so on, and ends with the word marked ``ctx_last``. ``ctx_buf`` is
sampled with the first word. A word is taken only at an edge at which
``ctx_valid`` and ``ctx_ready`` are both high, so the loader may drop
``ctx_valid`` before then. A load of more than 256 words wraps to address 0.
A buffer is loading from the edge that accepts its first word to the edge that
accepts ``ctx_last``, and counts as loaded once one load has ended after reset.
A conversion pass for buffer ``b`` starts when an engine waits for ``b``, ``b``
is loaded and not loading, and no other pass runs. ``ctx_ready`` falls one cycle
before the pass starts and stays low until it ends, ``2C + 3`` cycles in all (51
at C = 24), so a load and a pass never meet on one macro. A pass that is
dropped because a load into its buffer began at the edge at which ``ctx_ready``
fell keeps it low for one cycle. A load into the other buffer simply stalls for the
length of the pass, which keeps a CTU switch from waiting for a whole load. A
core reset leaves the buffers' contents undefined, so the first load of each
buffer after it must write every class word (0 to C - 1 and 64 to 63 + C).

Configuration port
~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ``clk_cfg``:

1. The host sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at least one
   ``clk_cfg`` cycle before it raises ``cfg_req``. They stay stable until
   ``cfg_ack`` is high.
2. The request crosses into ``clk_core`` through a two-flop synchronizer. The
   core captures address and data, performs the access and raises its
   acknowledge, which crosses back through a two-flop synchronizer to
   ``cfg_ack``. ``cfg_rdata`` is stable from the edge that raises ``cfg_ack``
   until ``cfg_ack`` falls.
3. The host drops ``cfg_req``, and the core drops its acknowledge once the
   synchronized request is low. ``cfg_ack`` then falls.

A write to ``QSCALE`` or ``CTRL`` is acknowledged only after every engine's
copy has been updated.

Registers
---------

Registers are 32 bits at 32-bit aligned byte addresses. Bits not listed read 0
and ignore writes. Unmapped addresses, including every address whose bits 1:0
are not zero, read 0 and ignore writes, and their accesses are acknowledged
normally. After a write, ``cfg_rdata`` holds no defined value. A read ignores
``cfg_wdata`` and changes no register.

==============  ==========  ======  ============  ============================================================
address         name        access  reset         meaning
==============  ==========  ======  ============  ============================================================
0x0000          ``ID``      RO      0x4451\_1801  bits 31:16 are 0x4451, bits 15:8 are ``CLASSES`` (24), bits 7:0 the revision
0x0004          ``CTRL``    RW      0x0000000F    bits 3:0 enable engines 0 to 3
0x0008          ``STATUS``  mixed   0x00000000    bits 3:0 ``PROTO_ERR`` of lanes 0 to 3 (write 1 to clear); bits 5:4 buffer 0 and 1 loaded (RO); bits 7:6 buffer 0 and 1 loading (RO)
0x0010 + 4i     ``QSCALE``  RW      see below     bits 15:0, forward scale for ``qp mod 6 = i``, ``i`` = 0 to 5
0x0100 + 4q     ``LAMBDA``  RW      0x00000100    bits 15:0, lambda for QP ``q`` (0 to 63), 8 fraction bits
==============  ==========  ======  ============  ============================================================

``QSCALE`` resets to 26214, 23302, 20560, 18396, 16384 and 14564. A
``PROTO_ERR`` bit that is set by its lane in the same cycle as a write clears
it stays set.

A read returns ``STATUS`` as it stood at one ``clk_core`` edge between the rise
of ``cfg_req`` and the rise of ``cfg_ack``. A lane's ``PROTO_ERR`` bit is set at
the second ``clk_core`` edge after its error (the edge that transfers a stray
word or a first word inside a block, or at which a bubble's word was due), and
the loading and loaded bits change at the edges that accept a load's first word
and its ``ctx_last`` word.

Each block uses the lambda and scale values of its QP as they stood when its
first word was loaded into the port register. A write acknowledged before that
edge applies to the block. A write whose request was seen but not yet
acknowledged at that edge may apply or not (the order is free). A block in
flight is never changed by a later write.

Engine enables are sampled when a block's first word is loaded: a block already
running finishes, and a disabled engine leaves the next first word waiting in
its skid register until it is enabled again.

Where requests meet
-------------------

=========================================================  =====================================================================
case                                                       outcome
=========================================================  =====================================================================
a block names a buffer that is loading                     the first word waits until the load has ended and a pass has converted the new contents
a block names a buffer in the cycle of its ``ctx_last``    it waits, as above
a block names a buffer in the cycle of the first word of   the engines learn of a load two cycles after its first word; such a block uses its engine's table if that is current for the buffer, else it waits for the new contents. The encoder must not rely on either
that buffer's load, or in the next cycle
a block names a buffer that has never been loaded          it waits until a load has ended and a pass has converted it
two or more lanes wait for one buffer                      one pass serves every engine whose first word entered its skid register at least two ``clk_core`` edges before the edge at which ``ctx_ready`` falls. A later word waits for the next pass
lanes wait for both buffers                                passes alternate, starting with the buffer that was not converted last (buffer 0 after a reset), counting only first words that entered their skid registers at least three ``clk_core`` edges before the edge at which ``ctx_ready`` falls
a configuration access during a core reset                 not acknowledged until the reset ends; then served once. An acknowledge already high falls only after ``cfg_req`` is seen low
a write acknowledged just before a core reset              lost: the register returns to its default
a configuration reset during an access                     ``cfg_ack`` is cleared. The core completes an access in flight once, and drops its acknowledge once the request is seen low. If the host holds ``cfg_req`` high through the reset, ``cfg_ack`` rises again after release for that same access
an engine is disabled mid-block                            the block finishes. The next first word on that lane waits
a status bit is set and cleared in the same cycle          it stays set
=========================================================  =====================================================================

A buffer must not be reloaded until ``lvl_first`` has appeared for every block
that names its old contents. Otherwise a block that waits for a pass may be
quantized with the new contents.

The reset synchronizers add latency at both edges. After ``rst_core_n`` falls,
``coef_ready``, ``ctx_ready`` and ``lvl_valid`` are low from the third
``clk_core`` edge on (levels due at the first two edges may still leave), no
transfer is accepted and all block state is flushed. After ``rst_core_n``
rises, the readies stay low for four edges and rise at the fifth, and the first
transfer is accepted on the first edge at which a ready is high. Likewise
``cfg_ack`` is low from the third ``clk_cfg`` edge after ``rst_cfg_n`` falls.

Engine boundary
---------------

Every signal between the shared part and an engine is driven by a flop on its
sending side and captured by a flop on the receiving side. Timing is given at
the engine's pins. The engine's ``rst_core_n`` comes from the first plain flop
of the top's core reset synchronizer, is synchronous to ``clk_core``, and is
registered once inside the engine before any use.

===================  ===  =====  =============================================================================
engine port          dir  width  meaning
===================  ===  =====  =============================================================================
``cfg_enable``       in   1      engine enable (``CTRL``)
``cfg_scale_we``     in   1      one-cycle pulse: write ``cfg_scale_data`` to scale entry ``cfg_scale_index``
``cfg_scale_index``  in   3      scale entry, 0 to 5
``cfg_scale_data``   in   16     scale value
``lam_req``          out  1      a block's first word is in the port register; ``lam_qp`` is its QP
``lam_qp``           out  6      QP of that block
``lam_data``         in   16     ``LAMBDA[lam_qp]``, two cycles after ``lam_req``
``tbl_we``           in   1      one-cycle pulse: write ``tbl_data`` to rate-table row ``tbl_row``
``tbl_row``          in   7      row, 0 to ``2C - 1``
``tbl_data``         in   64     row contents
``pass_req``         out  1      a first word waits in the skid register for a pass of buffer ``pass_req_buf``; high from the next edge, whatever the engine still holds of its previous block
``pass_req_buf``     out  1      buffer asked for
``pass_done``        in   1      one-cycle pulse: the pass for ``pass_buf`` that this engine took has ended
``pass_buf``         in   1      buffer of the pass
``ctx_loading``      in   2      buffer 1 and 0 loading, as seen by the shared part
``ctx_load_start``   in   2      one-cycle pulse: the first word of a load into buffer 1 or 0 was accepted
``proto_error``      out  1      one-cycle pulse: the lane made a protocol error
===================  ===  =====  =============================================================================

The engine updates its scale copy at most two cycles after ``cfg_scale_we`` and
its enable one cycle after ``cfg_enable`` changes at its pins. The shared part
acknowledges every access four cycles after driving these flops. An engine
drops or changes ``pass_req`` no later than the second edge after ``pass_done``
reaches its pins, and the shared part ignores that engine's request for four
cycles after driving ``pass_done``.
