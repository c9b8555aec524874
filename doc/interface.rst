Patch evaluator interface
=========================

This page gives everything that is seen at the ports of ``patch_evaluator``: the ports, the words on them, the
ring registers, the behaviour around resets, and the outcome wherever two requests meet on one resource. The
reference model (``model/pe_model.py``) computes both output streams from the input beats, and you can verify
the block against it from this page alone. The page describes release 3.2. Releases 1.2 and 2.2 differ only
where it says so.

Ports
-----

.. table:: Ports

   ==================  =====  =====  =========  =====================================================
   Port                Dir    Bits   Clock      Meaning
   ==================  =====  =====  =========  =====================================================
   core_clk            in     1                 core clock, 1.111 ns (release 2.2: 1.000 ns)
   core_rst_n          in     1      async      core reset, active low
   ring_clk            in     1                 ring clock, 10 ns, asynchronous to core_clk
   ring_rst_n          in     1      async      ring reset, active low
   patch_in_valid      in     1      core       patch beat offered
   patch_in_ready      out    1      core       patch beat taken
   patch_in_data       in     128    core       header or control-point beat
   vtx_out_valid       out    1      core       vertex offered
   vtx_out_ready       in     1      core       vertex taken
   vtx_out_data        out    231    core       vertex word
   tri_out_valid       out    1      core       triangle offered
   tri_out_ready       in     1      core       triangle taken
   tri_out_data        out    24     core       triangle word
   ring_in_valid       in     1      ring       frame present
   ring_in_frame       in     48     ring       incoming frame
   ring_out_valid      out    1      ring       frame present
   ring_out_frame      out    48     ring       outgoing frame
   ring_node_id        in     4      ring       this node's number, static
   scan_en             in     1      both       scan shift enable and clock-gate test enable
   scan_in             in     17     both       chains 0 to 15 on core_clk, chain 16 on ring_clk
   scan_out            out    17     both       chain outputs (inverted data, see below)
   ==================  =====  =====  =========  =====================================================

A transfer happens at a rising edge where valid and ready are both high. Once valid is high it stays high, and
the data stays unchanged, until the transfer. Every output is driven from a register. ``patch_in_ready``,
``vtx_out_valid`` and ``tri_out_valid`` are their registers gated by the core's synchronized reset, which is a
register too, so no output has a path from an input.

The budgets outside the block are counted from the mean clock arrival at the registers. They are the neighbouring
blocks' clock-to-output and wire delays, so the 1.0 GHz grade (release 2.2) keeps them in ns, and each port path
inside the block has 111 ps less at 1.000 ns. The inside figures include the block's uncertainty and setup time.
The reset pins have no budget but a bound of one core period from the pin to the first synchronizer stage, timed
without clock latency.

.. table:: Port timing

   =========================================  ================  ====================  ====================
   Interface                                  Outside           Inside at 1.111 ns    Inside at 1.000 ns
   =========================================  ================  ====================  ====================
   Patch input (valid, data, ready)           500 ps            611 ps                500 ps
   Vertex port (valid, data, ready)           555 ps            556 ps                445 ps
   Triangle port (valid, data, ready)         445 ps            666 ps                555 ps
   Register ring (all ring ports)             4.0 ns each way   6.0 ns                6.0 ns
   ``core_rst_n``, ``ring_rst_n``             none              bound of 1,111 ps     bound of 1,000 ps
   =========================================  ================  ====================  ====================

Release 2.2 changes nothing else at the ports. In all three releases the vertex port has an output skid, so
``vtx_out_ready`` reaches the skid's clock gate enables inside the block. Releases 1.2 and 2.2 have the pins of
the requirements' outline, and release 3.2 those of the compact outline. Each release's integration notes give
its pin positions and its measured port timing.

Patch beats
-----------

A patch is one header beat followed by sixteen point beats. Bit 127 is set on a header beat and clear on a
point beat.

.. table:: Header beat

   ========  ====================================================================
   Bits      Field
   ========  ====================================================================
   7:0       type: 1 bicubic quad, 2 cubic triangle, any other value is invalid
   15:8      edge factor 0 (v = 0)
   23:16     edge factor 1 (quad u = 1, triangle w = 0)
   31:24     edge factor 2 (quad v = 1, triangle u = 0)
   39:32     edge factor 3 (quad u = 0; ignored for a triangle)
   47:40     inside factor 0 (quad along u; the triangle's inside factor)
   55:48     inside factor 1 (quad along v; ignored for a triangle)
   126:56    ignored
   127       1
   ========  ====================================================================

.. table:: Point beat

   ========  ========================================
   Bits      Field
   ========  ========================================
   31:0      x, FP32
   63:32     y, FP32
   95:64     z, FP32
   126:96    flags (not used by the evaluation)
   127       0
   ========  ========================================

A bicubic patch sends its points row by row, point 4i + j at row i (along v) and column j (along u). A
triangle patch sends b300, b030, b003, b210, b120, b021, b012, b102, b201, b111 and then the normal points
n200, n020, n002, n110, n011, n101. The header rules (clamping, culling, inside factors and framing errors) are
given in the specification under Header decode.

Output words
------------

.. table:: Vertex word

   ==========  ==============================================
   Bits        Field
   ==========  ==============================================
   31:0        position x
   63:32       position y
   95:64       position z
   127:96      normal x (not normalized)
   159:128     normal y
   191:160     normal z
   207:192     u, unsigned 1.15 (0x8000 = 1.0)
   223:208     v, unsigned 1.15
   230:224     vertex slot (sequence number modulo 128)
   ==========  ==============================================

.. table:: Triangle word

   ==========  ==========================================================
   Bits        Field
   ==========  ==========================================================
   6:0         slot of the first vertex
   13:7        slot of the second vertex (the third with ``clockwise``)
   20:14       slot of the third vertex (the second with ``clockwise``)
   21          first triangle of its patch
   22          last triangle of its patch
   23          domain: 0 quad, 1 triangle
   ==========  ==========================================================

The vertices of a triangle are listed counter-clockwise in (u, v). With CONTROL bit 1 (``clockwise``) set,
bits 13:7 and 20:14 are exchanged and the first vertex is kept, so the triangle is listed clockwise in (u, v).
The bit is taken when a triangle is loaded onto the port, so a word that waits on the port never changes. The
specification (The winding control) states which triangles take a write made in mid-traffic. Releases 1.2 and
2.2 always list triangles counter-clockwise.

A slot refers to the most recent vertex presented with that slot. The ordering rules in the specification
guarantee that this vertex has been presented and has not been replaced.

Domain points
-------------

Each domain point of a patch has a 14-bit domain index and 1.15 coordinates, and the vertex-reuse cache is keyed
by the patch slot and the index. The specification gives the walk order and the cache's set function, and with
them the sequence numbers and slots on both ports follow from the input beats alone. A point at step a of n has
the coordinate t(a, n) = floor(a x 32768 / n) when 2a <= n, and t(a, n) = 32768 - t(n - a, n) when 2a > n, so
t(a, n) + t(n - a, n) = 32768 (the specification, Domain walk). A domain-shading unit that recomputes u and v
from the factors must use t(a, n).

.. table:: Domain index

   ==========================  =================================  ==================================================
   Point                       Index                              Coordinates (u, v)
   ==========================  =================================  ==================================================
   inner, row r, column c      {00, r[5:0], c[5:0]}               (t(c + 1, iu), t(r + 1, iv)); triangle: i for both
   edge k, step a (0 < a < e)  {01, 0000, k[1:0], a[5:0]}         quad edge 0 (t(a, e0), 0), 1 (1, t(a, e1)),
                                                                  2 (t(a, e2), 1), 3 (0, t(a, e3)); triangle edge 0
                                                                  (t(a, e0), 0), 1 (1 - t(a, e1), t(a, e1)),
                                                                  2 (0, t(a, e2))
   corner k                    {10, 0000000000, k[1:0]}           quad (0, 0), (1, 0), (1, 1), (0, 1); triangle
                                                                  (0, 0), (1, 0), (0, 1)
   ==========================  =================================  ==================================================

Register ring
-------------

Frames travel from node to node, one per ``ring_clk`` cycle. The node passes on every frame that is not a
request for it, one cycle later and unchanged.

.. table:: Frame

   ========  ==================================================================================
   Bits      Field
   ========  ==================================================================================
   47:44     node: destination of a request, responder of a response
   43:42     kind: 0 read request, 1 write request, 2 response, 3 error response
   41:40     ignored in requests, 0 in responses
   39:32     register address
   31:0      data: write data, read data, the write data again in a write response, 0 in an error
   ========  ==================================================================================

A request for a ring-side register is answered in place, one cycle later. A request for a core-side register
is taken off the ring (an empty cycle goes out in its place) and carried to the core by a handshake. The core
answers in time for edge R + 4, where R is the ``ring_clk`` edge that takes the request, so the response goes
out at the first edge from R + 4 on at which no frame arrives. While one core access is in progress, another
request for a core-side register is answered in place with an error. A request that arrives at the
``ring_clk`` edge right after the response goes out may also be answered in place with an error. A request for
an unmapped address, or a write to a read-only register, is answered in place with an error.

.. table:: Registers

   =====  =========  =====  ======  ===========  ===================================================================
   Addr   Name       Side   Access  Reset        Content
   =====  =========  =====  ======  ===========  ===================================================================
   0x00   ID         ring   RO      0x50450001
   0x01   CONTROL    core   RW      0            bit 0 input_pause: holds patch_in_ready low at every beat, also in
                                                 the middle of a patch,
                                                 bit 1 clockwise: lists every triangle clockwise in (u, v)
                                                 (release 3.2)
   0x02   STATUS     core   RO                   bits 6:0 slots in use, bit 8 busy, bits 15:12 FMA lanes built
   0x03   ERROR      core   RW1C    0            bit 0 framing, bit 1 invalid type, bit 2 zero edge factor,
                                                 bit 3 factor clamped
   0x04   PATCHES    core   RO      0            headers accepted and not culled
   0x05   VERTICES   core   RO      0            vertices accepted by the vertex port
   0x06   TRIANGLES  core   RO      0            triangles accepted by the triangle port
   0x07   HITS       core   RO      0            cache hits
   0x08   MISSES     core   RO      0            cache misses
   0x09   CULLED     core   RO      0            headers culled (invalid type or zero edge factor)
   0x0F   SCRATCH    ring   RW      0
   =====  =========  =====  ======  ===========  ===================================================================

Bits that the table does not list read as 0. Both bits of CONTROL are cleared by the core reset alone, and a
ring reset leaves them. Releases 1.2 and 2.2 have no bit 1 and read it as 0. Counters are 32 bits wide and wrap.
Busy is set while a patch, culled or not, is being received, waits in the slot queue, or is being set up,
walked, evaluated or sent. Bits 2 and 3 of ERROR look only at the factors that the patch's type uses, so an
invalid type sets bit 1 alone, and a culled quad or triangle also sets bit 3 for a used factor above 64.

Resets
------

The reset pins pass through two synchronizing registers, so the block follows a reset pin two cycles late. If
``core_rst_n`` is first sampled low at rising edge K, a transfer can still happen at edges K and K + 1 and is then
lost in the reset. From edge K + 2 until the release below, ``patch_in_ready``, ``vtx_out_valid`` and
``tri_out_valid`` are low. If ``core_rst_n`` is first sampled high at rising edge E of ``core_clk``,
``patch_in_ready`` rises after edge E + 2, and a beat offered at edge E + 3 is the first one accepted. The output
streams start again at sequence number 0 with an empty cache and all slots free.

If ``ring_rst_n`` is first sampled low at rising edge K of ``ring_clk``, a frame that arrives at edge K + 1 is
handled as usual, except that a core access that it starts gets no response. No frame that arrives from edge
K + 2 until the release is taken or passed on, and ``ring_out_valid`` is low after edge K + 2. If
``ring_rst_n`` is first sampled high at rising edge R of ``ring_clk``, a frame offered at edge R + 2 is the
first one taken.

A reset of either domain alone aborts a core access in progress. A request cut off by a core reset is answered
with an error response, and so is every request for a core-side register while the core domain is in reset or
has not yet completed the reset exchange with the ring side. The error is answered in place, or as a later
response for a request taken before the ring side has seen the core's reset. After a ring reset the core side
never acts on a request that was made before it. Neither reset changes the other domain's registers.

Where requests meet
-------------------

.. table:: Shared resources

   ============================  ====================================================================================
   Resource                      Outcome
   ============================  ====================================================================================
   Store bank port               A setup read takes the cycle and a point write waits. A slot is never read and
                                 written in the same cycle, because it is read only after all its points are written
                                 and written again only after setup has freed it.
   Tag macro                     Lookups are not pipelined. A lookup and the tag write of its miss end before the
                                 next lookup reads the tags, at most four cycles after the coordinate is issued.
   Output FIFO entry             Vertex n + 128 is written only after vertex n has been presented and accepted, and
                                 presented only after every triangle that refers to n has been accepted.
   Triangle queue                Triangles leave in the order the walker emitted them. A full queue stalls the walker,
                                 and a waiting partial group of misses is then issued so the queue can drain.
   Ring access, core in reset    Error response; the access has no effect.
   Ring access, node busy        Error response in place; the access in progress completes normally.
   Frame for another node        Forwarded unchanged, also while a core access is in progress.
   ============================  ====================================================================================

Scan
----

In scan shift mode (``scan_en`` high) both clocks run at 100 MHz. Every register is on one of the seventeen
chains, and every scan register of ASAP7 has only an inverted output, so a chain inverts at every stage: a bit
shifted in through a chain of N registers leaves ``scan_out`` inverted N times. The chain lengths are listed in
the layout reports. ``scan_out`` is 0 in the RTL, where the chains do not yet exist.
