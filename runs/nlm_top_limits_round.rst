Top ECO: slew and load once more after the last reroute
========================================================

The top was built again on the slice views of the *Scan enable into the
ring flops* change (working build, ``NUM_CORES=8``, flow of commit
``947c995``). Its sign-off run ended::

    FAIL  electrical   17 of 19 items passed, 200 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_line_memory.g_bank[2].captured[69]$_DFF_P_/Q 317 fF (at most 300), u_line_memory.g_bank[1].captured[37]$_DFF_P_/Q 307.6 fF (at most 300)
    SIGNOFF FAIL nlm_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Diagnosis
---------

Round 1 of the top's ECO strengthens the drivers of nets over a slew or
load limit, on parasitics extracted with the same rules and the same 1.12
capacitance scale as sign-off. Its last pass found no miss::

    eco design 4: 0 slew and 0 capacitance misses, worst setup slack 0.085 ns

Rounds 2 (hold, 7 cells) and 3 (antennas, 19 cells, 17 nets routed again)
followed. Neither net over the limit has a pin that those rounds changed:
the pins of ``bank_word[141]`` (driven by ``captured[69]``) and
``bank_word[181]`` (driven by ``captured[37]``) are the same in the database
of round 1's last pass and in the final one. Their wires were routed again
all the same, and their wire capacitance grew (in units of the scaled
``*C_UNIT``):

==================  =====================  ===============  ==========
Net                 Round 1, last pass     Sign-off         Growth
==================  =====================  ===============  ==========
``bank_word[141]``  0.2549 (291 fF total)  0.2779 (317 fF)  9.0%
``bank_word[181]``  0.2484 (283 fF total)  0.2690 (308 fF)  8.3%
==================  =====================  ===============  ==========

Both nets run about 1,100 um from a line-memory capture register to logic
beside the spine, driven by an ``sg13g2_sdfrbpq_1``. Round 1 had left them
within 3% of the limit, and the reroute in the later rounds took them over.

Fix
---

A fourth round now judges slew and load once more on the wires that rounds
2 and 3 leave, with 5% more wire capacitance than sign-off reads. Each net
over a limit gets round 1's strengthening (a larger buffer, or an
``sg13g2_buf_8`` beside any other driver), and antenna rounds of its own
follow. It runs two passes at most and ends with a report on the
parasitics as sign-off reads them. Read on the failing build's final
database with the sign-off parasitics, 5% more wire capacitance flags 13
load pins (these two among them) and one slew pin; 10% more flagged 21 load
and 9 slew pins, and a design-wide limit of 270 fF flagged 164, most of
them pins whose own limit is 600 fF. Those probes were run by hand, with
the failing build's database, on the top's flow variables.

Run with the fourth round
-------------------------

The first attempt stopped at the first antenna round with
``can't read "eco_fill_masters": no such variable``: the antenna rounds had
become a procedure, and one line in it still named the hook's variable. The
second attempt, flow of the commit that carries this record, ran every
round::

    eco design 4: 0 slew and 0 capacitance misses, worst setup slack 0.085 ns
    eco antenna 1: 7 gate pins over the antenna rule
    eco antenna 2: 0 gate pins over the antenna rule
    eco limits 1: 1 slew and 13 capacitance misses with 5% more wire capacitance
    eco limits_1: 14 cells added or resized, 28 nets routed again
    eco antenna 4: 3 gate pins over the antenna rule
    eco antenna 5: 0 gate pins over the antenna rule
    eco limits 2: 0 slew and 0 capacitance misses with 5% more wire capacitance
    eco limits end: 0 slew and 0 capacitance misses, worst setup slack 0.122 ns

The 14 edits: eleven drivers got an ``sg13g2_buf_8`` beside them (the two
capture registers above, six registers of ``u_column_head.col_data``,
``in_last``, ``pixel_1[11]`` and the gate that drives the read enable of
bank 0's wide SRAM), and three ``sg13g2_buf_1`` became ``sg13g2_buf_2``.
The make target of the final stage took 31 minutes instead of 20.

Sign-off of that build: ``SIGNOFF PASS nlm_top: 30 passed; not applicable:
frozen, rebuilt, faults, record`` (the run that recorded its figures), setup
+0.122 ns, hold +0.008 ns, no electrical miss. The clean-checkout run of the
same flow repeated the fourth round's edits line for line and also gave
``SIGNOFF PASS nlm_top`` (record of the clean-checkout runs).
