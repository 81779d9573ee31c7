==============================================================
R41: equivalence proofs of release 1.4's two surviving mutants
==============================================================

``make mutants-1-4`` kills 15 of its 17 mutants. The other two are expected
to pass every bench run because they change nothing at the ports, which
had been argued but not proved:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Mutant
     - Unit
     - Change
   * - 9
     - ``drz_crossbar``
     - bank address bit 9 inverted at every access, pixel and drain alike,
       so each bank stores word a at address a ^ 512
   * - 17
     - ``drz_sequencer``
     - ``active_height`` resets to 18 in place of 34, but the copy loads
       ``config_height`` on every edge outside a tile, so it holds 34 from
       the first edge after reset on

The runs below were made in the working checkout (HEAD at fc26e83, whose
commits since 787d4c9 touch no file of release 1.4's sources, bench or
design files) with the targets as committed there, on four threads, from
an empty ``build/release_1_4/mutants_eq``. ``make eq-1-4-mutants`` ran both
proofs in 14 min 36 s and failed on mutant 17, as below. The trials by hand
ran earlier in scratch folders. The equivalence checker's own verdicts and
the settings of each trial are kept with its jobs in ``tools/``
(``mutant_proofs_1_4.txt``).

Mutant 9: proved at the partition's ports
=========================================

With the SRAMs as boxes, as in every other equivalence job of the
project, mutant 9 is different at once, since its macro pins see another
address. The proof therefore builds the kit's functional model of the
1024 x 32 macro into every bank. Synthesis makes each memory of 1,024
words from registers, and mutant 9's partition grows to 1,082,307 cells,
133,442 of them registers (the clean one to 1,092,562 cells). The golden's
words are named by address, and ``tests/mutants_t64/rename_words.py``
renames the candidate's so that word a takes the name of word a ^ 512,
which is where the other design keeps the same data. The names only guide
the search for a relation between the two designs' registers. A pass
stands on a certificate that is checked apart from the search, and a
wrong renaming fails.

Each job claims one way that every power-up of the candidate acts as one
of the golden's at the ports, with registers matched by function, so
``make eq-1-4-mutant-9`` runs it in both directions and at ``test_mode`` 0
and 1. All four pass, at about 5 GB each::

    band_mutant9_against_clean_test_mode0: exit 0 in 108 s, mutant9 against clean, test_mode 0
    band_clean_against_mutant9_test_mode0: exit 0 in 110 s, clean against mutant9, test_mode 0
    band_mutant9_against_clean_test_mode1: exit 0 in 111 s, mutant9 against clean, test_mode 1
    band_clean_against_mutant9_test_mode1: exit 0 in 113 s, clean against mutant9, test_mode 1
    CHECK PASS: mutant 9 and the derivative's partition are equal at the ports, both ways, test_mode 0 and 1

The two syntheses took about 45 s each. Trials by hand that led to this
setup:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Job
     - Result
   * - Bank wrapper alone, both addresses' bit 9 inverted, words not
       renamed, the one-way claim and then registers paired by name
     - no answer, budget of 600 s used (577 s and 435 s)
   * - The same, registers paired by name, words renamed
     - equal, 18 s
   * - Partition, registers paired by name and allowed to hold the
       complement (mutant 9's bank address registers do)
     - refused: that needs plain reset paths, and the normalizers' clears
       come through the reset synchronizer's ``test_mode`` mux
   * - Partition, words renamed, registers matched by function, equal
       after a few settling cycles, one way
     - equal, 637 s
   * - Partition, words renamed, the one-way claim of the target
     - equal, 124 s

Mutant 17: not decided by the equivalence checker
=================================================

``make eq-1-4-mutant-17`` runs the same four jobs on the top, with the
partitions as boxes and the mutant synthesized by the released script
(1,557 cells). The first one ends without an answer, and the target fails
as it must::

    top_mutant17_against_clean_test_mode0: exit 2 in 308 s, mutant17 against clean, test_mode 0
    CHECK FAIL: top_mutant17_against_clean_test_mode0 ended with exit 2, 0 was wanted

The checker looks for a relation between the two designs' registers, and
none holds here: after every ``rst_n`` the two heights differ until the
next clock edge, and they are equal from then on. The outputs stay equal
because nothing reads the height in that cycle, which is an invariant of
the sequencer's state and not a pairing of registers. Every claim tried by
hand ended the same way, without an answer:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Job on mutant 17
     - Time to no answer
   * - Top, equal after a few settling cycles (as the released top's jobs)
     - 313 s
   * - Top, the one-way claim of the target
     - 313 s
   * - Top, both designs after ``rst_n`` and ``rst_ring_n`` held for 8
       cycles, also with unreset registers chosen after the reset
     - 281 s and 385 s
   * - Top, the candidate from power-up and the golden after that reset
     - 385 s
   * - Sequencer alone, settled and one-way claims
     - 138 s each, ``active_height[5]`` found differing
   * - Clean top netlist against the clean reference, settled (a check
       of the job itself)
     - equal, under 1 s

So mutant 17 stays a listed miss of the equivalence proofs. The target is
kept and fails. A miter of the sequencer (``make mutants-1-4-miter``,
``tests/mutants_t64/sequencer_miter.sv``) proves it with SymbiYosys (abc
pdr): the clean and mutated sequencers on the same inputs, reset in the
first cycle and ``rst_n`` free after it, give equal outputs in every
cycle. The same miter refutes mutant 14 (drains and clears one address
short)::

    equivalent: PASS, PASS wanted (Elapsed clock time [H:MM:SS (secs)]: 0:00:24 (24))
    bad: FAIL, FAIL wanted (Elapsed clock time [H:MM:SS (secs)]: 0:00:56 (56))

The mutant changes the sequencer alone, so equal outputs there mean equal
ports at the top. That proof is at RTL, on Yosys's reading of the source,
and takes ``async2sync``'s model of the asynchronous reset. The target
took 82 s.

Bad cases
=========

``make eq-1-4-mutants-bad`` runs the same jobs, one way at ``test_mode``
0, on three designs that change the ports. Each must be found different,
and an undecided job fails the case:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Candidate against the clean RTL
     - Job
     - Result
   * - Mutant 16, FRAME_SIZE resets to height 18 in the register file
     - top
     - different at ``ring_out_data[4]``, 2 s
   * - Every clear op of the partition emitted as output
       (``drain_emit <= cell_drain_valid``)
     - partition, words renamed
     - different at ``out_valid``, 801 s
   * - Bank wrapper with bit 9 inverted at the write address alone
     - wrapper alone, words renamed
     - different at ``read_data[11]``, 72 s

The third case shows that the memory model and the renaming do not hide
an address fault: the same mask that pairs mutant 9's words leaves a
write-only inversion different. The whole target took 15 min 33 s with
its three syntheses, and an earlier run of the same files found the same
three differences (2 s, 733 s and 67 s).

Mutant 7 (bank address bit 9 stuck at 0) was the first choice of bad case
at the partition, but that job ended without an answer after 1,379 s. A
difference there must pass through memory words that power up free and
are read back only by a drain, and the search found none in that time,
where the emitted clear shows at ``out_valid`` within a few cycles.

What failed or went unchecked
=============================

- Mutant 17 has no proof by the equivalence checker, only the miter.
- No killed mutant of the list is refuted by the partition's job, whose
  bad case is an edit outside the list. Mutant 7 ended undecided.
- The proofs of mutant 9 use the kit's functional model of the macro, not
  the macro. The model ignores ``A_DLY`` and ``B_DLY`` and has no timing.
- The partition's proof netlist is synthesized for the proof only, with
  no constraints and the memories in registers. It shows the two RTL
  designs equal, not any layout.
