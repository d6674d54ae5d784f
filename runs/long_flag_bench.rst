Release 1.3 long flag: the test of the change
=============================================

Release 1.3 sets ``long`` in place of ``width`` when beat W - 1 of a later
line comes without ``tlast`` (interface specification, *Stream errors*). The
RTL, model and bench changes are the patch ``eco/long_flag.patch``, which
``make long-flag-source`` applies to a copy of the frozen sources in
``build/long_flag/src``. The frozen ``rtl/``, ``model/``, ``tb/``, ``tests/``
and ``design.json`` are those of release 1.2, byte for byte.

The test of the change is the patched bench and the patched model tests. In
the bench, the six ``errors_line`` cases that send a missing ``tlast`` on
rows 1 to 7 now expect ``long``. The new case is folded into the same
``errors_line`` run, since the design description already holds twelve
runs. In this case a commit is pending while the error comes. After line 1 no
output is due, so the load happens on the next edge and the status copy
(``status_hold``) takes the flag from the error pulse. After line 4 the load
waits for the completed output line and takes the sticky flag. A short line 2
does the same for ``width``. Each time, the bench shifts the copy out of the
ring and compares ``ring_dout`` with its model, then commits once more and
expects an empty status.

The runs of the change below were made with the patch of commit ``81c5b6c``
(the first 16 hexadecimal digits of its SHA-256 are ``647dc01fa673361c``),
at four threads, in a working build. The lock check reads N/A in all of them, because the working
build has no lock folder beside it.

Release 1.2's RTL and model: the test fails
-------------------------------------------

``scripts/long_flag_design.py --frozen-rtl``, run by ``make
long-flag-source``, writes ``build/long_flag/design_frozen_rtl.json``. It is
the change's description with the frozen ``rtl/`` files and
``model/nlm_model.py``, and the copy's bench files and vector files. The
change's sign-off configuration chooses it with ``-D``. The same target lays
``build/long_flag/frozen_model``, the frozen ``model/`` beside the patched
``tests/``::

    signoff run signoff/nlm_top_long_flag.toml -D description=design_frozen_rtl \
        --only lock,design,bench -j 4 --out build/signoff/long_flag_frozen_rtl
    python3 -m unittest discover -s build/long_flag/frozen_model/tests -p 'test_*.py'

The bench::

    PASS  design       14 of 14 items passed, 0 s
    FAIL  bench        14 of 16 items passed, 46 s
            fail run/test=errors_line,seed=4: BENCH FAIL 6 mismatches
            fail run/test=errors_line,seed=14: BENCH FAIL 6 mismatches
    SIGNOFF FAIL nlm_top_long_flag (not signed off): 1 passed; failed: bench; ...

Both ``errors_line`` runs fail, and the other ten pass. Each fails in three
places, two mismatches each, with bit R[14] (``long``) read as 0 and bit
R[13] (``width``) as 1. From ``test=errors_line,seed=4``::

    NOTE status after short line: ring_dout compared with 000010
    MISMATCH 194212.8 ns (pix edge 23307, ring edge 4856): ring_dout is 0, expected 1 (stage R[14] as it was at the last busy fall)
    MISMATCH 194252.8 ns (pix edge 23312, ring edge 4857): ring_dout is 1, expected 0 (stage R[13] as it was at the last busy fall)
    NOTE status after missing tlast: ring_dout compared with 000100
    NOTE status after user: ring_dout compared with 001000
    NOTE missing tlast on line 1 with a commit pending
    MISMATCH 288452.8 ns (pix edge 34617, ring edge 7212): ring_dout is 0, expected 1 (stage R[14] as it was at the last busy fall)
    MISMATCH 288492.8 ns (pix edge 34622, ring edge 7213): ring_dout is 1, expected 0 (stage R[13] as it was at the last busy fall)
    NOTE copy loaded at edge 29425 after the error at edge 29424: ring_dout compared with 000100
    NOTE missing tlast on line 4 with a commit pending
    MISMATCH 377452.8 ns (pix edge 45297, ring edge 9437): ring_dout is 0, expected 1 (stage R[14] as it was at the last busy fall)
    MISMATCH 377492.8 ns (pix edge 45302, ring edge 9438): ring_dout is 1, expected 0 (stage R[13] as it was at the last busy fall)
    NOTE copy loaded at edge 40107 after the error at edge 40079: ring_dout compared with 000100
    NOTE short line on line 2 with a commit pending
    NOTE copy loaded at edge 50724 after the error at edge 50723: ring_dout compared with 000010
    BENCH FAIL 6 mismatches

The ``NOTE`` lines give the value that the bench's model expects. The
mismatches above them show that release 1.2 put ``width`` in the status read
after the missing-``tlast`` errors, in the copy loaded on the edge after the
error on line 1, and in the copy that waited for line 4's output. The short
line 2 gives ``width`` in both releases.

The model tests, 6 of 68 failing::

    FAIL: test_long_in_copy_after_completed_line (test_model.Loads.test_long_in_copy_after_completed_line)
    FAIL: test_long_in_copy_at_error_pulse (test_model.Loads.test_long_in_copy_at_error_pulse)
    FAIL: test_beats_after_missing_tlast (test_model.StreamErrors.test_beats_after_missing_tlast)
    FAIL: test_missing_tlast (test_model.StreamErrors.test_missing_tlast)
    FAIL: test_missing_tlast_at_full_width (test_model.StreamErrors.test_missing_tlast_at_full_width)
    FAIL: test_missing_tlast_in_first_lines (test_model.StreamErrors.test_missing_tlast_in_first_lines)
    AssertionError: Items in the first set but not the second:
    'width'
    Items in the second set but not the first:
    'long'
    FAILED (failures=6)

The two other new tests, a short line on lines 1 and 2 and ``tuser`` on beat
W - 1 of a later line, hold rules that the change keeps and pass on both
models.

The patched copy: the test passes
---------------------------------

::

    make long-flag-source
    python3 -m unittest discover -s build/long_flag/src/tests -p 'test_*.py'
    signoff run signoff/nlm_top_long_flag.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/long_flag_function

::

    Ran 68 tests in 0.221s
    OK

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  mutants      2 of 2 items passed, 598 s
    SIGNOFF PARTIAL nlm_top_long_flag (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

The frozen design still passes. It was run at commit ``eef085a``, whose
frozen sources are those of ``81c5b6c``::

    signoff run signoff/nlm_top.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out build/signoff/frozen_function

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 583 s
    SIGNOFF PARTIAL nlm_top (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

====================================  ====================  ====================
Figure                                frozen sources        patched copy
====================================  ====================  ====================
bench runs passing                    12 of 12              12 of 12
RTL simulation, all runs              3.538 s               4.135 s
lines covered                         99.373% (634 of 638)  99.374% (635 of 639)
branches covered                      99.145% (232 of 234)  99.145% (232 of 234)
mutants caught, all                   29 of 30              29 of 30
mutants caught, control               15 of 20              15 of 20
model unit tests                      61 of 61              68 of 68
====================================  ====================  ====================

The mutant draw is the same in both, and so are the six survivors
(``active_q``, ``cfg_load``, ``index_q``, ``col_valid`` and ``shift_port``
never reset, ``read_issued[0]`` stuck at 1). No mutant of the draw falls on
the patched lines.

Faults on the patched lines, by hand
------------------------------------

Because the draw does not reach the patched lines, two faults were put into
copies of the patched RTL by hand and the bench was run on each (``--only
design,bench``, descriptions written by the same generator). Neither copy
was kept.

=================================  ============================================================
Fault in the later-line branch     Bench
=================================  ============================================================
``error_set[LONG]`` held at 0      fails, ``errors_line`` seeds 4 and 14, 3 mismatches each
``error_set[WIDTH]`` held at 0     fails, ``errors_line`` seeds 4 and 14, 1 mismatch each
=================================  ============================================================

With ``long`` held at 0, R[14] reads 0 in the three places listed above.
With ``width`` held at 0, the only mismatch is R[13] in the copy of the short
line 2.

The second fault shows a weakness of the older short-line cases. Their
one-beat lines (rows 1 and 4) end in the line-start branch, which sets
``width`` as well, and the status is read once after all six. Without the
short line 2 of the pending-commit case, a lost ``width`` in the later-line
branch would have passed the bench.

Not run
-------

Gate-level simulation, equivalence and the layout checks of the change are
not part of this record. They judge the metal-only change, which has no
database yet in this build.
