Sign-off runs on the clean route
================================

These runs judged the layout that ``make gds`` builds at 89e54ae (RTL of
a0af448, layout scripts of 9c08c29): a clean route, the clock tree of 6d078ca
and the slew stage. The figures of the last run are in ``runs/signoff.csv``.

Whole run, stopped for want of memory
-------------------------------------

``make signoff SIGNOFF_RECORD=--record`` (``signoff run -j 3 --record``) ran
alone on the machine. After 28 minutes the kernel killed the sign-off process
itself, at 30.6 GB, while the RTL proof was still running, so it gave no verdict.
Until then it had passed lock, size, structure, design, equiv, grid, lvs,
placement, coverage and bench. The own checks that ``make signoff`` runs after it
all passed on the final layout::

    CHECK reset_x PASS no unknown control output in 2087 clk and 400 cfg_clk cycles after reset
    CHECK clock_tree PASS slow 322.9 to 379.4 ps (skew 44.3) at 31521 pins, 60 on memories,
          fast 200.8 to 245.1 ps (skew 37.8) at 31521 pins, 60 on memories
    CHECK slvt_share PASS 9.1% SLVT (12469 of 136299 standard cells, limit 35%)
    CHECK access_stages PASS 128 paths of 5 stages over 8 lanes and 16 banks
    CHECK scan_shift PASS 16 of 16 chains shift, 31551 of 31551 scan flops, 4000 cycles
    CHECK scan_chains PASS 31551 scan flops, in the order listed, clk chains of 2097 to 2098 flops
    CHECK route_gate PASS unconstrained 0, unmatched 0, macros 0, supplies 0, unrouted 0, router_drc 0,
          setup_ns 0.0243/0.2121 (slow/fast), hold_ns 0.0238/0.0078 (slow/fast)

The two whole runs before it lost the RTL proof the same way: its reader was
killed (yosys exit -9) at four jobs and, with other runs of ours beside it, at
three.

Run of every check but the RTL proof
------------------------------------

The next run left the RTL proof out and took every other check, at three jobs:
``signoff run signoff/pomelo.toml --only lock,design,bench,coverage,mutants,
gatesim,size,equiv,structure,crossings,frozen,placement,macros,grid,routing,
antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,rebuilt,levels,goals,faults,record -j 3 --record``. Being
partial, it gives no sign-off verdict. Its lines, as read from its log::

    PASS  lock, size, structure, design, bench (16 of 16), coverage (3 of 3), grid (7 of 7),
          equiv (6 of 6), lvs (7 of 7), electrical (13 of 13), parasitics, slack (36 of 36),
          corners (11 of 11), crossings (8 of 8), placement (4 of 4), power (4 of 4),
          macros (15 of 15), gatesim (24 of 24)
    OPEN  ir  fail drop/VDD: 4.3094 % (at most 3), 30.2 mV at g_cluster[6].u_cluster.g_bank[1].u_bank.u_macro
              fail drop/VSS: 4.0689 % (at most 3), 28.5 mV at the same memory
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules)

The worst clk paths of its timing reports are +31.8 ps of setup at SS and
+7.2 ps of hold at FF in the functional mode.

Compared with the run on the layout before the slew stage (6d078ca), slew now
passes (157 pins over the limit before, in both modes at SS, and 4 at TT), and
the static drop is the one figure that fails. The first whole run, with the M6
straps at 5.4 um, passed it; at 10.8 um, which the memory columns need to route,
the drop at the token banks of the east clusters is 4.31%. Wider M5 straps over
the memories, which cross them on the free vertical layer, are the next step.

What was not run
----------------

- The RTL proof, for the reason above. It stays open in ``signoff/pending``.
- We stopped this run after 84 minutes, at 03:05, to land the session. Routing,
  DRC, clocks, sdc, constrained, exceptions, mutants, goals, faults, levels and
  record had not reported, so ``runs/signoff.csv`` was not written. The run on the
  layout before the slew stage had not reached them either. In the first whole
  run (ed5eca7) clocks, sdc and constrained passed, and the routed gate finds no
  router violation on this layout, but sign-off's own routing and DRC checks
  have not judged it.
- No run of this session gave a whole-run verdict.
