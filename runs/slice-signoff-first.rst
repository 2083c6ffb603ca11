.. _slice-signoff-first:

First full sign-off of the slice
--------------------------------

``signoff run -j 8 signoff/fcm_slice.toml`` on the routed slice of the
Slice route record took about eight minutes. Twenty-four checks passed,
among them bench, gatesim, coverage, mutants, equiv, rtl, structure,
crossings, placement, grid, macros, routing, drc, lvs, clocks, sdc,
constrained, exceptions and power (84.4 mW on the workload). Four failed,
and each stands in ``signoff/pending`` with its figure.

======================= ==================================================================
Check                   Result
======================= ==================================================================
slack                   hold at FF -8.5 ps on 10 of 14,489 endpoints, from
                        ``u_counter.evict_bytes[36]`` to the byte bank's ``wdata_in[36]``
electrical              8 pins over the 0.32 ns slew limit at SS (worst 0.361 ns); five
                        ports (``cmd_valid``, ``upd_valid``, ``scan_out[0]``, ``[2]``,
                        ``[3]``) meet logic with no buffer
ir                      1.57% on VDD and 1.50% on VSS against the slice's 1.0%, fed over
                        the 11 M6 pin shapes of each rail
record                  no ``runs/signoff.csv`` row yet
======================= ==================================================================

The fixes that follow are a hold and slew ECO on the routed database, port
buffers at placement, and a denser M5 and M6 grid in the northern two-thirds
of the slice. The DRC deck ran on 36 of the die's 153 windows, and 16,658
markers lie in 14 rules that stock blocks also break, which the check does
not judge. The macro's power and timing are estimates, since its Liberty is
typical only.
