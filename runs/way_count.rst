.. ===========================================================================
.. way_count.rst : trial synthesis at three to five ways
.. ===========================================================================

=============================
Run record: way count
=============================

1. Trial synthesis
==================

The bank was synthesized at 3, 4 and 5 ways (``hag_pkg::WAYS``) with Yosys
(``synth -flatten``, generic cells, SRAMs as black boxes), and at 4 ways with
the flow's own script mapped to ASAP7 (``make bank-synth``). The top was
mapped with the flow's script at 4 ways, with the banks as black boxes. The
way count changes only the banks.

The counts are given below. Mapped counts at 3 and 5 ways are scaled from the
generic counts by the ratio measured at 4 ways (1.28), so they are estimates.

====  =======  ================  =====  ===================  ==============
Ways  Bank,    Bank,             SRAMs  Engine, synthesized  Engine, placed
      generic  mapped                   (4 banks + top)      (estimate)
====  =======  ================  =====  ===================  ==============
3     7,495    9,580 (est.) 44          79,600               99,000
4     8,268    10,563            56     83,500               108,000
5     9,209    11,770 (est.) 68         88,400               118,000
====  =======  ================  =====  ===================  ==============

The top maps to 41,277 cells (buffers included) at every way count.

2. Placed estimate
==================

The placed figure adds what the flow inserts after synthesis. Each SRAM input
needs about 50 ps of hold at every corner, which takes about three buffers on
each of the roughly 140 address, data and enable inputs of an SRAM. That is
about 1,260 buffers per way in a bank. Taps add about 400 cells and the clock
tree about 300 cells per bank. The top adds about 1,400 hold buffers on its
inputs from the banks' clock leaves and about 1,000 taps. These are planning
figures, to be replaced by counts from routed databases.

3. Choice
=========

Four ways come nearest the plan's 104,000 placed cells (108,000 against
99,000 at three ways), keep the planned capacity of 2,048 groups, and keep the
SRAM row of each bank at twelve macros in six pairs of one type. The way
count therefore stays at 4.

The synthesized bank is about half the plan's 22,000-cell estimate, so the
2:1 outline that the SRAM row sets is filled to about 32% at the floorplan,
not 53% (design review, row 17).
