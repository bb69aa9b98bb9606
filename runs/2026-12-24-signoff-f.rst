2026-12-24-signoff-f: make signoff of a8b732f stopped in the clock hook
========================================================================

``make signoff REVISIONS=base NUM_CORES=8`` was started on a clean checkout of
a8b732f. Synthesis, floorplan and placement finished in 13 minutes. The tree stage
then printed the last line of the gate balancing and nothing more for 55 minutes,
with one thread busy, and the run was stopped::

    clock_repair: pass 1, clkbuf_regs_0_clk (1244 registers at 384.6 ps) to clknet_0_clk_tree
    clock_repair: pass 1 moved 63 gates against a target of 349.8 ps
    clock_repair: pass 2, clkbuf_0_clk_tree (1244 registers at 329.9 ps) to clknet_0_clk_tree
    clock_repair: pass 2 moved 49 gates against a target of 349.8 ps

A debugger showed the process inside the Tcl interpreter, calling database
accessors. The gate balancing treats the ungated registers as one group, whose head
was the highest tree buffer below the root that the tree builder had not added for
delay. In pass 1 that head, ``clkbuf_regs_0_clk``, was hung on ``clknet_0_clk_tree``,
the net below the root buffer. In pass 2 the highest such buffer was then the root
buffer ``clkbuf_0_clk_tree`` itself, which also clocks every gate, and it was hung on
its own output net. The next walk up the tree from any clock net went round that
loop forever. Run signoff-e never moved the head in pass 1, so it did not meet this.

The fix is in the clock hook. A head is now the highest buffer whose output net
clocks no gate, the nets on the way from the root to each gate being collected again
before every pass. A head is never hung on a net below itself, and every walk up the
tree stops with an error after 64 steps, so a loop fails the stage instead of
hanging it. On the placed database of this run, the tree stage with the fixed hook
finished in 8 minutes on 4 threads::

    clock_repair: pass 2 moved 50 gates against a target of 349.8 ps
    clock_repair: 1608 port registers, mean 362.7 ps, worst 33.6 ps from it, 41 port buffers

The ungated group stayed under ``clkbuf_regs_0_clk`` in pass 2, since no tap brought
it nearer the target. The whole run was started again on the commit with the fix
(run 2026-12-24-signoff-g).

The loop guard was seen to fail on a bad input. A scratch script (not kept) read the
tree database of the fixed hook, loaded the hook's walks, and then connected the
root buffer's input to its own output net::

    good: ungated clknet_leaf_1_clk_tree = 1
    bad: 1 clock_repair: clock loop through net clknet_0_clk_tree
    bad gate_of: 1 clock_repair: clock loop through net clknet_0_clk_tree
