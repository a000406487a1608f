Run 1: first synthesis at full size
===================================

The first ORFS synthesis of the whole RTL at ``LUT_DEPTH`` 16 (commit 4f264b0), mapped at SS with LVT, RVT and SLVT allowed, no adder map and slang as the front end.

.. code-block:: text

       99564 2.04E+04 cells
       Chip area for module '\lanark_atx': 20398.922980
         of which used for sequential elements: 5657.040000 (27.73%)

That is about twice the plan's estimate of 50,000 cells.
The unit writers' own counts show where it comes from: ASAP7 has no flip-flop with an enable or a synchronous reset, so every enabled or reset register bit costs two or three cells.
A table entry costs about 135 cells per lane rather than the plan's 75, the three-beat gearbox about 1,800 and ``cfg_ctrl`` about 6,400 for its 48 counters and read-back mux.

The requirement accepts a table depth of 8 to 32 after trial synthesis and asks for the value that comes nearest 50,000 placed instances.
``LUT_DEPTH`` was therefore set to 8, the smallest, and the count recorded in run 2.
The size check of sign-off allows 1.5 times the planned 100,000 cells, so either depth passes it.
