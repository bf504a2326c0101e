Run 028: proofs for the survivors in kept units
===============================================

Release 1.1 rewrites the engine (``solve_engine``, ``mac_lane``,
``operand_file`` and ``pivot_unit``) and keeps every other unit. The mutants
check on the release RTL and the testbench of run 027 (``signoff run --only
lock,design,bench,coverage,mutants``, 413 s on four cores) passed as before::

    PASS  mutants      2 of 2 items passed, 413 s
      note: survivor 16 (all): rtl/kit/ihp/mem_1p_256x64.sv:18: u_corr0.write stuck at 0 in '~write', in the logic of u_corr0.macro_read_data
      note: survivor 101 (control): rtl/soft_output.sv:107: 'reading_user & vector_read_valid' inverted as the condition of 'if (reading_user & vector_read_valid) begin', in the logic of u_soft_output.soft_erasure

with 26 of 30 mutants caught over all modules and 17 of 20 in control logic.
The other five survivors lie in the engine. Survivors 16 and 101 are the two in
kept units. Runs 019 and 020 gave reasons for them from reading the RTL, not
proofs.

Equivalence check
-----------------

``make mutant-equivalence`` synthesizes the changed copy of the unit alone and
runs the equivalence check against the unit's RTL. It passes on an unchanged
copy and finds a difference for both survivors, at ``soft_erasure`` and at the
macro's ``A_REN`` (the lines are in Tools, section Notes). Both differences
are real. With survivor 101 the flop follows the current
user's status outside its load cycle, so ``soft_erasure`` changes between
transfers, while ``soft_valid`` is low. With survivor 16 the macro's read
enable is high in write cycles, and the equivalence check compares macros at
their pins. Neither can be proved equal in every cycle, so SymbiYosys stands
in and proves what the ports show.

Formal proofs
-------------

``make soft-output-proof`` puts the output unit and the changed copy each
behind its own vector-memory arbiter, with the other two requesters, the
decoder's ready, the read data and the core reset free after a first reset.
It asserts that ``soft_valid``, ``output_done`` and the vector requests and
addresses agree in every cycle and that the whole payload agrees whenever
``soft_valid`` is high. abc's PDR proves it in 10 s. With ``PROOF_BAD=1`` the
copy inverts the load condition of the whole symbol, and the proof fails in
step 10 on ``soft_i``.

``make memory-return-proof`` shows for the correlation arbiter that
``read_valid`` is never high for both requesters and is high only two cycles
after the memory inputs carried a read, not a write. The wrapper registers the
macro's output one cycle after the access, so the word taken with
``read_valid`` is the same in both designs. The proof takes under a second, and
with ``PROOF_BAD=1`` (``read_valid`` one stage early) it fails in step 4.

=========  ==============================  ====================================
survivor   before                          after
=========  ==============================  ====================================
101        argument (run 019)              every transfer proved equal; the
                                           flag differs only while
                                           ``soft_valid`` is low
16         argument (run 019)              arbiter side proved; the engine's
                                           use of the word only with
                                           ``read_valid`` rests on its
                                           assertion in simulation
=========  ==============================  ====================================

Not checked
-----------

Both stay survivors of the sign-off check, which counts an output in every
cycle. The proof for survivor 16 covers neither the engine nor the macro
model, whose write-through read is taken from the kit's behavioural Verilog.
A proof over two copies of the memory was not attempted, because the two
macros' contents start apart in a formal model and would have to be tied.
Release 1.1's engine must again take a correlation word only with
``read_valid``, and its assertion is the check.
