Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran in a fresh clone of commit c2abd1a (release 1.0, named by its commit, since a clone carries no tags), followed by
``make handoff RUN=r20``. The commit holds the design of :doc:`r19_closing_signoff`, the figures that run recorded,
the shift constraints that skip their exception around a timing model, the guarded shift models, and the bench case
that kills mutant 13. The layout came out identical to that of r19, DEF for DEF. The run took 26 minutes and ended::

    PASS  slack        39 of 39 items passed, 314 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  drc          3 of 3 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 1030 s
    PASS  clocks       13 of 13 items passed, 1320 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 7 passed, 0 failed

With the release bars the record check compared the run's figures with ``runs/signoff.csv`` of r19, and all 17 lay
within their bounds. The mutation check caught 30 of 30 mutants and 19 of 20 in control logic, and survivor 95 has
its argument in *Verification*, section Mutants. The sign-off command notes that the false path to the D pins of the
scan flops in mode shift needs the project's proof: the proof is the comment above it in the shift constraints,
and ``make own-checks`` confirms the function it rests on for every scan flop type of the netlist.

Hand-off folder
---------------

``build/rre/handoff/MANIFEST`` lists 20 files, each with commit c2abd1a and run r20:

=====================  ============  ==================
File                   Bytes         SHA-256 (first 16)
=====================  ============  ==================
rre.gds                109,052,852   94177bec1331cdc5
rre.lef                501,374       622995056d3feaae
rre.v                  11,914,821    9cfb21be7787302e
rre_SS.spef            87,105,475    637c44f2d50d1233
rre_TT.spef            87,105,455    a9f3f39c83723da8
rre_FF.spef            87,105,664    3af84d8a035cf0c9
rre_func.sdc           1,487,707     21f78d4eea4c17e6
rre_shift.sdc          2,719,397     9640f4068c6be208
rre_func_SS.lib        8,076,903     c4f2c3d2b22525a0
rre_func_TT.lib        8,139,350     e94b61a0b14c8e77
rre_func_FF.lib        8,108,312     e84b97d0e57e7c2e
rre_shift_SS.lib       8,150,205     1a793b442b75a5f6
rre_shift_TT.lib       8,193,041     6b262082e6c42109
rre_shift_FF.lib       8,222,849     3e04962f581cc7af
pins.rpt               2,034         f69d883d9256eab4
clock_tree.rpt         2,622         ab0f1783eb177c4c
hold_share.rpt         453           90127fe73fff12de
tt_hold.rpt            33,139        eb82eeb9a35528fa
scan_chains.rpt        851           194452d0ba672d96
liberty_check.rpt      6,936         1ad5db6de0799813
=====================  ============  ==================

The read-back of the six timing models against the flat layout, model less layout slack at any port:

=================  =========================  =========================
Model              Setup (ps)                 Hold (ps)
=================  =========================  =========================
func SS            -308.2 to +0.2             -0.3 to +0.2
func TT            -234.0 to +0.1             -0.2 to +0.1
func FF            -192.8 to +0.1             -0.2 to +0.1
shift SS           -2.9 to +0.1               -4.1 to +0.1
shift TT           -2.6 to +0.1               -4.1 to +0.1
shift FF           -2.9 to +0.0               -4.1 to +0.1
=================  =========================  =========================

No model is kinder than the layout by more than the check's 1 ps at any port. The low end of the func setup range
lies at scan_out, which the models time without the bound that the layout's constraints put on it.
