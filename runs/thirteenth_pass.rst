Thirteenth pass: ``make signoff`` from an empty ``build/`` with the closing ECO's rule back
========================================================================================

Run from a clean checkout of b5b9555, ``make signoff`` stopped in ``top-final`` with ``No rule to make target 'top-close-eco'``, before any sign-off: c3520fb, which folded ``top-vt-eco`` and ``top-close-vt`` into one recipe, had deleted that rule with them.
ac31179 puts the rule back as it stood at 812ad75, the recipe that made the twelfth pass's closing ECO, and pins the top's stages at the thread counts that built the landed layout (``TOP_PLACE_THREADS`` 12 from synthesis to global route, ``TOP_ROUTE_THREADS`` 14 for the detailed routes and the stages after them, ``TOP_THREADS`` 8 for the ECO edits, the Vt swaps and their slack runs); before, every top stage ran at 8.
3cbc1a9 adds ``make build-rules`` to ``make ci``: a dry run (``make -n -B``) of every make that ``make signoff`` reaches, which fails on a target without a rule or with a ``.PHONY`` entry and no recipe.
On b5b9555's ``flow/Makefile`` it fails in under a second with the message of the full build; ``tests/cases/build_rules_missing.sh`` sees it pass the committed makefiles and fail five copies, each with one rule taken away.

CI (``.ci/run`` in a clean clone with an empty HOME, at the lowest priority beside the slice's build) passed on 3cbc1a9 in 24.6 minutes.

The rebuild
-----------

The machine had been replaced and ``build/`` was empty.
``make signoff`` was started at 10:18 in a clean clone of ac31179 (``build/`` under ``/var/cache``), at the thread counts that ``flow/Makefile`` pins.

- The slice (``slice-final``, ``slice-eco``, ``slice-eco-repair``, ``slice-views`` at 8 threads) took 2 h 34 min, the detailed route 59 minutes of it beside CI; the views were written at 12:52 from the slice's final database.
- The top's synthesis and floorplan took 2 minutes and its placement (12 threads) 48: 50,396 cells placed, 8,084.3 um2, SLVT 4.4%, 67.9% of the core, the eleventh pass's placement to the last figure.
- The tree step (12 threads, 14 minutes) put the top's registers at 580.8 ps after one delay buffer and gave 10 scan lockup latches a clock buffer of their own, as in the eleventh pass.
- Global route (12 threads, 6 minutes): 1,584,808 um, the eleventh pass's figure to the micron.
- The detailed route (14 threads, 14:02 to 16:43, 2 h 41 min beside the slice's sign-off run) left 23,139, 3,916, 2,801, 120, 11, 6, 6 and 0 violations and 1,476,019 um of wire: the eleventh pass's route to the last figure. Fill and the final report followed; the top's Vt ECO, the closing ECO with its route of every signal net, the Vt swaps after it, both levels' sign-off and the own scripts were still to run at 16:47, when this was written, and a session's end stops them.

Where the run stops before its end, ``make signoff`` started again runs every stage again (its targets are phony, and the slice's and the top's ECO stages start from their kept databases); from a ``build/`` that holds the routed top, ``make -f flow/Makefile top-vt-eco top-close-eco top-close-vt`` followed by the ``signoff`` recipe's steps finishes it.

The slice's sign-off
--------------------

``make signoff`` signs off only after both levels are built, so the rebuilt slice was judged beside the top's placement and route by a run of its own (``signoff run signoff/mtt_slice.toml -j 2``, at the lowest priority, ``build/signoff/mtt_slice.rebuild``, 14:20 to 15:49): SIGNOFF PASS, 28 checks passed, ``record`` among them against ``runs/signoff.csv``; setup +2.2 ps at the slow corner, hold +8.6 ps at the fast corner, port skew 26.4 ps, cell area 3,659.0 um2, 388,788 um of wire, the seventh, ninth and eleventh passes' figures to the last digit.
