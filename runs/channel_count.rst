Channel count
=============

``N_CH`` (2 or 4, the number of channel contexts) is chosen by the cell count that synthesis gives,
against the estimate of about 30,000 cells in the statement of work. Both values were synthesized
from the frozen RTL with the committed flow and counted by sign-off's ``size`` check, which leaves
buffers and tie cells aside.

.. list-table::
   :header-rows: 1

   * - N_CH
     - run
     - logic cells
     - cells after synthesis
     - registers
   * - 4
     - run M's synthesis (``make signoff`` at 54399a9, sign-off ``size``)
     - 25,842
     - 31,781
     - 3,985
   * - 2
     - ``make synth N_CH=2 NUM_CORES=4`` at f85b15f (RTL and flow as at 54399a9), then
       ``signoff run signoff/kholm_ti.toml --only size``
     - 19,692
     - 20,926
     - 2,776

N_CH = 4 is nearest the estimate and is the value that the chip top sets. The design stays under
the estimate at N_CH = 4. It is neither padded nor cut.
