First ECO on release 1.0
========================

``make eco-route`` and ``make final`` with ``BUILD=build/rre_eco`` ran ``flow/eco.tcl`` on the routed database of
release 1.0 (run r20's layout) at commit 0a1debb, with the first RTL patch: the hclk reset synchronizer
u_dfi_reset_hclk alone. The script put five cells in the place of 307 fillers between the running synchronizers of
both subchannels, moved the two gate inputs that carry the dfi_clk reset onto the synchronizer's output, and routed
nine nets again. Nothing needed timing repair. The sign-off command then ran with ``--only`` on the layout
(``logic,timing,layout,decks``, and ``frozen,goals`` before it).

Two checks failed::

    FAIL  equiv        4 of 6 items passed, 349 s
            fail registers: 4 of 15207 registers' next states differ from the synthesised netlist: u_cdc_a.u_running_sync.meta, u_cdc_b.u_running_sync.meta, u_dfi_reset_hclk.u_first, u_dfi_reset_hclk.u_second
            fail resets: 2 of 15207 registers' resets and sets differ from the synthesised netlist: u_dfi_reset_hclk.u_first, u_dfi_reset_hclk.u_second
    FAIL  frozen       6 of 7 items passed, 73 s
            fail listed: 1 frozen.except names that match no change: FILLER*

Synthesis had folded the running synchronizers' own reset into a NOR2 ahead of their first flops, which takes the
synchronized dfi_clk reset inverted (net3239, a buffer of its complement). The script had taken the gate input as the
reset itself, so the new synchronizer was set by the complement and the gates got the wrong polarity. The script now
follows the reset's tree back through buffers and inverters to the synchronizer ``u_dfi_reset_sync``, takes the new
synchronizer's reset from the nearest net of true polarity, and adds an inverter where a gate needs the complement.
The fillers are not counted by the frozen check, so the exception for them went.

Every other check of those groups passed, the frozen figures met the goals of the first plan, and slack did not move:

==========================  ===============  ===============
Figure                      Release 1.0      This ECO
==========================  ===============  ===============
cells added                                  5
cells moved, removed,                        0, 0, 0
resized
nets rerouted                                9
setup, func, SS             +107.9 ps        +107.9 ps
hold, FF                    +12.3 ps         +12.3 ps
static drop, VDD            1.02%            1.02%
placed cells                67,624           67,629
DRC violations              0                0
==========================  ===============  ===============
