Top, runs r20 and r21, and the top bench's response-queue check
===============================================================

Top mutants
-----------

The top bench caught 25 of 30 mutants in the draw over all modules, one
short of the 85% bar. Survivor 28 reloads a response queue's last entry
from the bus, and no run had filled a lane's queue past two entries. The
tag_races run now has a check of its own,
``tag_races.response_queue_full``. For each lane, a capability store sets
tags in that lane and two others while the bench holds their write
acknowledgements and the lane's L1 acknowledgement. Five responses then
arrive back to back (INVALIDATE, INVALIDATE, WRITE_ACK, WRITE_ACK,
INVALIDATE), with the L1 acknowledgement that frees the lane's link port
swept over nine cycles. Every response must be answered, memory and tags
must match, and the five responses must be taken on consecutive cycles.

``signoff run signoff/vlsu.toml --only mutants -j 3`` on the changed bench::

    PASS  mutants      2 of 2 items passed, 567 s
            note: survivor 12 (all): rtl/vlsu_clocks.sv:44: '~scan_phase[0]' stuck at 1, in the logic of u_clocks.scan_phase
            note: survivor 14 (all): rtl/cell_reset_sync3.sv:28: ... stuck at 1 at pin RESETN of u_clocks.g_port[2].u_port_reset.u_middle
            note: survivor 16 (all): rtl/rf_64x64.sv:14: u_lane6.u_return.g_slot[1].write_enable stuck at 1 ...
            note: survivor 19 (all): rtl/cell_reset_sync.sv:12: u_clocks.u_scan_reset.clk inverted at pin CLK of u_clocks.u_scan_reset.u_first

That is 26 of 30 (86.7%) over all modules and 20 of 20 in control logic
(the new check also catches lane 3's ``queue_valid[0]`` stuck at 1). The
bench's twelve runs pass together in 2.3 s of simulation (``--only
bench``). With mutant 28 the unit hangs and the bench's 4,000-cycle
progress watchdog fails it. The check reaches the queue's last entry at
step 4 of its 0 to 8 sweep, so a change of more than four cycles in the
lane's tag-write timing would stop it reaching that entry without a
failure. Only the port-level order of the five responses is checked
directly.

The four survivors left were compared cycle by cycle at every output
against the unmutated design, and none showed a difference:

- 14 differs only for a reset pulse with no clock edge in it, and the
  lane's handshake registers stay in reset through the core synchronizer
  for that cycle, so the gated outputs stay low.
- 16 rewrites a return-buffer word with the data already held, except
  when a core reset lands in the cycle of a response, and that word is
  written again before any read.
- 12 and 19 act in scan mode only. The RTL ties scan_out to 0, since the
  chains exist only after scan insertion, and 19 starts the phases after
  two scan_clk edges instead of three, both within the 16 that the
  specification allows.
