Run r25: release 2.1's first whole sign-off and its DRC with the extra rules
=============================================================================

The sign-off command's whole run on layout g3 of run r24 (commit 8dd1bf9), with ``--record`` so that the
configuration's figures stand in ``runs/signoff.csv``, took about 55 minutes on 8 jobs and passed every
check (``r25_gated/signoff_record.txt``)::

    figures: power_mw=45.248 setup_slack_ns=0.39155 hold_slack_ns=0.048853
    SIGNOFF PASS spearmint-gated: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Power reads 45.248 mW against the goal of 50.0 mW. It is 0.19 mW above g2's 45.054 mW, because the
stitcher's fix moved chains and the repair that followed.

Beside it, the kit's DRC deck with its extra rules (``signoff run signoff/spearmint_gated.toml --only
drc``, its own output folder, no other DRC running) passed on g3's final GDS in 3,008 seconds
(``r25_gated/drc_extra_rules.txt``).

A trial of ``.ci/run`` from a clean clone of 8dd1bf9 with an empty HOME and only the system's path, run at
the lowest priority beside these two runs, passed in 963 seconds.

Not run: the release run. ``make signoff SIGNOFF_FLAGS=--release`` from one clean clone, with the four
configurations in two waves, the rebuild of releases 1.0, 1.2 and 2.0 from that commit and the memory
peak (review case P5) are still to be done, so release 2.1 is not released. Releases 1.0 and 2.0 were
rebuilt from the stitcher's change in the working tree and their placements came out the same, so their
later stages did not run again (final DEFs 378eecfd and 6778bb96).
