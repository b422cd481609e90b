Clock tree at SLOT_CYCLES = 24
==============================

The tree was built on the netlist of 92,524 cells synthesized from commit
a06bb8e, placed as in the floorplan chapter. clk runs from its north pin
through a trunk of sg13g2_buf_16 cells to the core centre and on to the
centroid of each quadrant's sinks. The tree builder grows the trees
behind the seven clock gates and then the trees below the four taps,
which see the delay behind the gates and balance against it. The eleven
SRAM clock pins are taken off the tree before it is built and hung on it
afterwards. Every figure below is from ``make clock-report`` at the slow
corner unless it names another, and each round was a new run of the
clock tree stage.

Rounds
------

The first round built all trees in one call of the tree builder. The
trees behind the gates were then not balanced against the taps, and the
builder itself put the registers of clk 1.58 ns apart.

The second round built the gated trees first. The builder balanced them,
but the flow splits every inverter of a tree at its registers after the
tree hook, which left 57 buffers driving 45 to 57 clock pins each::

    slow: clock clk sinks 7578 insertion 4.309 ns at u_track.u_rotate.stage[1][41]$_DFF_P_/CLK ... CLOCK FAIL

The trees have been built of buffers alone since (``-no_inverters``).
With a trunk buffer every 600 um the placement estimate gave 3.23 ns of
insertion delay, and every 800 um, at global routing, 2.92 ns with
1.10 ns of skew. Twelve control flops of u_track and u_covariance were
0.5 ns later than the rest::

    2     0.077    0.490    0.470    2.000 ^ clkbuf_3_0_0_clk_ne_2/X (sg13g2_buf_1)

The SRAM hook-up had hung u_sum1's clock buffer on that small balancing
buffer. SRAM pins now take no net driven by a buffer of size 1 or 2, and
a buffer of the tree whose edge is still slower than 0.2 ns is sized up.
Insertion delay fell to 2.48 ns, but the south-west quadrant still came
about 0.4 ns before the north-east one, and skew was 0.69 ns. Each tap
now gets a buffer in front of it for every 0.12 ns that its flops come
early on average (three on the south-west tap, two on the south-east
one, one on the north-west one).

The rounds above ran on the netlist of commit a06bb8e. The last one, on
the global routes, gave 2.49 ns and 0.607 ns. The same hook on the frozen
RTL (commit 831ac40) gave the routed tree below.

Routed tree
-----------

Figures from ``make clock-report CLOCK_STAGE=6_final`` on the flow's
extraction of the routed block that went to sign-off::

    slow: clock clk sinks 7622 insertion 2.247 ns at u_covariance.u_sum1.read_data[6]$_DFFE_PP_/CLK, earliest 1.594 ns at u_covariance.u_sum2.u_macro/B_CLK, skew 0.653 ns (0.805 ns from early to late) CLOCK FAIL skew 0.653 ns over 0.600 ns
    slow: clock pclk sinks 71 insertion 0.566 ns ... skew 0.001 ns (0.055 ns from early to late) CLOCK PASS
    fast: clock clk sinks 7622 insertion 0.996 ns at u_window.cov_new[96]$_DFF_P_/CLK, earliest 0.712 ns at u_covariance.u_sum2.u_macro/A_CLK, skew 0.284 ns (0.352 ns from early to late) CLOCK PASS
    fast: clock pclk sinks 71 insertion 0.258 ns ... skew 0.002 ns (0.026 ns from early to late) CLOCK PASS

.. list-table::
   :header-rows: 1

   * - round
     - parasitics
     - insertion, slow (ns)
     - skew, slow (ns)
     - skew, fast (ns)
   * - 600 um trunk spacing
     - placement
     - 3.225
     - 0.928
     - 0.721
   * - 800 um trunk spacing
     - global routes
     - 2.919
     - 1.103
     - 0.553
   * - SRAMs off small drivers
     - global routes
     - 2.479
     - 0.691
     - 0.380
   * - taps evened out, SRAMs near
     - global routes
     - 2.491
     - 0.607
     - 0.417
   * - frozen RTL, routed
     - extracted
     - 2.247
     - 0.653
     - 0.284

Insertion delay is within 2.7 ns at both corners. Skew misses 0.6 ns at
the slow corner only, by 53 ps. The flops span 1.938 to 2.247 ns, and
the clock buffers of u_sum2 (both ports, 1.594 ns) and of port A of
u_sum1 (1.641 ns) land earlier on the routed wires than on the placement
estimate that placed them, which sets the earliest sink. A buffer more in
front of each of these three pins, in an ECO of the routed database,
would close it.

The report was seen to fail on its insertion limit too, with the limit
set below the measured figure (``CLOCK_LATENCY_LIMIT=2.2``, on the routed
layout before the input buffers were added)::

    slow: clock clk sinks 7622 insertion 2.254 ns ... CLOCK FAIL insertion 2.254 ns over 2.200 ns CLOCK FAIL skew 0.666 ns over 0.600 ns CLOCK FAIL
    make: *** [flow/backend.mk:26: clock-report] Error 1
