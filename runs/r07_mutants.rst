..
   ==========================================================================
   r07_mutants.rst : first mutant check
   ==========================================================================

======================
r07 First Mutant Check
======================

The first mutant check stopped before drawing any mutant, because every
bench run failed on the RTL as the mutation flow reads it:

.. code-block:: text

   error run: with no mutant on, run test=formats of darkhan_mbx_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL: 58 misses in test=formats

Two variable part-select writes (the packer's word lane and the write
builder's descriptor entry) are written out by the flow as shifts by a
negative offset, which Verilator evaluates as no shift, so every write to
a lane other than 0 was lost in simulation. The RTL and the synthesized
netlist were right (the partition's netlist had been proved equal to its
RTL). Both writes were recoded with constant selects in a loop (6d4f6a1),
which gives the same logic.

The rerun drew its mutants and ran them in 15 minutes at 8 threads.

.. table::

   ===========  ========  ======  ====
   Draw         Caught    Bar     Met
   ===========  ========  ======  ====
   All modules  25 of 30  26      no
   Control      15 of 20  14      yes
   ===========  ========  ======  ====

Four further mutants were replaced after a proof showed they change no
output. The survivors of the all-modules draw were a high bit of a drop
counter (unreachable in a short run), the packer's take-back of a message
in the cycle its first segment commits, the PCIe FIFO's completion count,
port 4's intake abort output and the scan leg of the core_aon root.

The bench then gained a shift-mode register access and a comparison of the
posted batch and descriptor counters with the PCIe stream (0a6120c). In
trial runs with each mutant forced, these catch the scan leg and the
completion count, which would give 27 of 30. An over-length frame on port
4 was added to the formats run for the intake abort, but a trial with the
abort output held at 0 still passed, so that survivor stands.

The check was then run again on the landed bench (7af2855) and passed:
26 of 30 caught over all modules (85% needed) and 15 of 20 in control
logic (70% needed), in 858 s at 8 threads. The survivors that remain
(a counter's high bit, the packer's take-back, the completion count, port
4's intake abort, and five control mutants in the filter write, the
configuration response and the frame state of port_out) want better tests.
