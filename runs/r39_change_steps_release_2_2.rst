The change's steps with release 2.2's inputs
============================================

The steps of a metal-only change now take the base, the patch and the table as settings. This run drove them with
release 2.2's inputs, to see that they still make release 2.2's change on release 2.1's layout.

Release 2.1's layout was rebuilt from its commit in a work tree of its own (5.4 minutes on 8 cores)::

    git checkout 3d07a7c
    make final views THREADS=8

Release 2.2's patch and bit table were taken from commit 745f39c (``eco/release_2_2.patch``, ``eco/bits.tsv``), and
the steps ran from commit 42b1b9e with::

    ECO_BASE=<release 2.1's build folder>/rre  ECO_PATCH=release_2_2.patch  ECO_TABLE=bits.tsv
    ECO_FIELDS='guard:8:40:49 trp:6:13:16 trfc:10:250:296 act_gap:4:5:6 reopen_wait:6:28:33'
    ECO_REVISION=01:02  ECO_COMMIT=3d07a7c  ECO_BUILD=build/rre_metal  THREADS=8

    make eco-table      # a new table from the rebuilt base
    make eco            # 3.1 minutes
    make eco-own-checks # 2.7 minutes

Results:

- ``make eco-table`` wrote 21 rows with the reset net ``_0884_``. Its rows are identical to release 2.2's table; only
  the comment line differs, which now names "the base's final netlist" where release 2.2's named release 2.1's. The
  rebuilt release 2.1 thus gives the same netlist names as r30.
- ``make eco`` took release 2.1's sources by ``git archive``, applied the patch, synthesized the copy, checked the
  table against the base and ran the four steps: 26 nets spliced, 24 of them with wiring, and the spare gates
  ``spare_071_nor0`` and ``spare_071_inv0`` for TRFC bit 8, as in release 2.2. All 1,974 spares stood fixed and
  dont_touch after each step.
- Hold at FF on the rewired pins was +27.0 ps at worst (TRFC bit 6's D pin), as in r35 and r36.
- ``make eco-own-checks`` passed: own checks 9 of 9 at DDR5-8000 with the revision 0x02 and the bit table (the
  strap check read 0x52524502 and each moved bit as planned), 2 of 2 at DDR5-6800, and "PASS masks: only M2 V1 V2
  M3 V3 M4 V4 M5 V5 M6 V6 M7 changed, all allowed", with no cell placement changed.

What this run did not check
---------------------------

The change was not signed off (``make eco-signoff``), since its configurations left the main line with release 2.2.
Its DEF and GDS were not compared with release 2.2's, which was not rebuilt here, and the patched bench was not run.
