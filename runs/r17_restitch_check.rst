Run r17: the scan restitch's function check, seen to fail
==========================================================

The clock tree stage restitches the 16 scan chains in tree order and then
compares the logic source of every pin off the scan path (its driver,
traced back through buffers and inverters, with the inversions counted)
before and after. It stops the stage on any difference. Since run r08 the
buffer inputs on a chain's own branch to ``scan_out`` count as scan path,
and the check had not failed since. Run r17 runs the restitch and its check
in a scratch session on copies of release 1.1's ``5_1_cts.def`` (run r16's
build), with ``scripts/restitch_check.tcl`` sourcing the stage's own
``flow/scan_restitch.tcl`` unchanged. The script is run by the layout tool
(see ``tools/README.rst``) from the repository root, for example::

    LAYOUT_DIR=build/restitch/inject PLATFORM=build/platform/asap7_noslvt \
      LAYOUT_TOP=jhelum_fsb LAYOUT_SDC=constraints/jhelum_fsb.func.sdc \
      RESTITCH_DEF=build/layout/5_1_cts.def RESTITCH_CASE=inject \
      <layout tool> -exit scripts/restitch_check.tcl

``RESTITCH_CASE`` is ``clean``, ``cut`` or ``inject``. Each run takes about
8 seconds. The chain order comes out different from the layout's, because
the scratch session does not time the tree as the tree stage does. The
check does not depend on the order.

What a broken DEF does
----------------------

The check compares the netlist after the restitch with the netlist that the
restitch was given, so it only sees what the restitch itself changes. In
case ``cut`` the copy was broken before the restitch: the logic input
``g_row[0].u_row.g_bank[0].u_bank._3575_/A`` was moved from one scan
flop's ``QN`` net (``_0824_``) to another's (``_0823_``), and the broken
DEF was written out. The restitch then ran to the end and the check
passed, because that pin had the same source before and after the
restitch.

No broken DEF can make the check fail. The restitch disconnects and
reconnects ``SI`` pins, which the check leaves out, and moves the tail of
each chain's branch to ``scan_out``. The walk back from ``scan_out``
follows only buffers and inverters whose output drives one load, so every
pin behind the tail lies on the branch, and the check leaves those out
too. A fault in the input netlist is the business of the equivalence run
and the scan shift check, not of this one.

The fault injected into the restitch
------------------------------------

In case ``inject`` the script wraps the chain writer, which the restitch
calls after it has stitched each chain, between its two readings of the
function. After chain 0 is stitched, the wrapper moves one logic input from
the ``QN`` net of the chain's second flop to that of its first, as a stitch
that cut into the logic would. The pin it picked is the input of buffer
``u_front.u_buffer._2939_``, which feeds 128 pins. The check printed its
first ten differences and stopped the session (exit code 1):

.. code-block:: text

   restitch_check: moved u_front.u_buffer._2939_/A from u_front.u_buffer._0268_ to u_front.u_buffer._0266_
   scan: u_front.u_buffer._2939_/A was driven by u_front.u_buffer.read_pointer\[4\]$_SDFFE_PP0P_/QN 0, now by u_front.u_buffer.read_pointer\[2\]$_SDFFE_PP0P_/QN 0
   scan: u_front.u_buffer._3011_/C2 was driven by u_front.u_buffer.read_pointer\[4\]$_SDFFE_PP0P_/QN 0, now by u_front.u_buffer.read_pointer\[2\]$_SDFFE_PP0P_/QN 0
   ...
   Error: restitch_check.tcl, 82 scan: restitching changed the driver of 129 pins off the scan path

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - What was changed
     - Check
     - Exit code
   * - ``clean``
     - nothing
     - passed
     - 0
   * - ``cut``
     - a logic pin moved between two ``QN`` nets in the DEF copy
     - passed (the fault is in its input)
     - 0
   * - ``inject``
     - the same kind of move made inside the restitch, on chain 0
     - failed on 129 pins
     - 1

Not checked
-----------

Only chain 0 and one kind of fault (a logic pin moved to another flop's
output) were tried. The scratch session does not rebuild the tree, so the
restitch ran on the chains and buffers that the tree stage had already
stitched, and no later stage was run on its result.
