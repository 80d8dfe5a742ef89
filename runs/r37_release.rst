Run r37: release run of layouts g7 and d8, mutant 29 still alive
================================================================

A clean clone of commit 4d1ddff beside the project, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``; it took 82 minutes. Both synthesized netlists
and final DEFs were byte for byte those of run r36, every project check passed, and both sign-off runs
ended ``SIGNOFF PASS`` with 30 checks, the record check passing 24 of 24 (release 2.2) and 26 of 26
(release 3.0) figures against run r36.

The run used the bench with the new check of the saturated acquisition, a chip at +2,500 ppm whose
acquired rate must read ``0xFF800000`` at lock. Mutant 29 survived it in both releases, 27 of 30 caught
as in run r36. The mutated netlist shows why: the mutant inverts bit 6 of the positive limit,

::

  assign _3955_ = 1'h1 ^ _4089_[29];
  assign _3259_ = _4282_ ? { 17'h0ffff, _3955_, 6'h3f } : _3257_;

although its text names the line of the negative test, whose limit the check had aimed at. With the
mutated netlist of this run and the bench of commit e46117d, which takes the chip to -2,300 ppm and
expects ``0x007FFFFF``, mutant 29 fails the acquire run and the run without a mutant passes:

::

  340243.3 ns lane 3 locked on a chip at -2300 ppm: RATE 007fffbf
  340243.3 ns ERROR lane 3 RATE 007fffbf at lock on a chip at -2300 ppm, the saturated 007FFFFF expected
  BENCH FAIL

Release run r38 repeats this run on that commit, and its excerpts stand for both releases. Release 3.0's
bench runs took 61 s together against the bench's budget of 40 s.
