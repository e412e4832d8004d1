Bank budgets at the port registers (B4r, B5)
============================================

Run B4 missed setup by 75.8 ps at SS on six output ports, and only there. Each path is the port register's clock to
output, an inverter and the pin buffer, from signoff's report:

.. code-block:: text

   Startpoint: u_output.rsp_sink[0]$_DFF_P_
   Endpoint: rsp_sink[0] (output port clocked by clk)
                    0.0198    0.0021    0.2997 ^ u_output.rsp_sink[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    3.2359    0.0478    0.0775    0.3772 v u_output.rsp_sink[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6755    0.0209    0.0149    0.3921 ^ _17952_/Y (INVx1_ASAP7_75t_SL)
     1    2.3645    0.0135    0.0202    0.4123 ^ output337/Y (BUFx3_ASAP7_75t_SL)
                                        0.4126   data arrival time
                             -0.0300    1.2568   clock uncertainty
                             -0.9200    0.3368   output external delay
                                       -0.0758   slack (VIOLATED)

From the mean register arrival (286.8 ps) the path takes 126 ps, of which 113 ps are the register and the two cells
behind it. The budget of 920 ps left the bank 50 ps after the uncertainty. No change inside the bank can shorten a
register's clock to output, so the rule for a budget now keeps at least that time on the side of the register, and
the flat run's miss on such a port falls to the other side's logic, where it lies (specification, *Partition port
budgets*). With 1,000 - 30 - 126 = 844 ps, rounded down, the response valid and sink and the table lookup have
840 ps outside (920 and 860 before). The top's merge logic and the engine's compare are judged against the rest in
flat timing, which is not closed.

B4r
---

``signoff run signoff/dir_bank.toml`` on B4's layout, with the constraints and the sign-off budgets at 840 ps. B4's
layout was built with the old budgets, so B4r judges that layout against the new ones; it is not the flow's rebuild
with them. Setup at SS is +3.0 ps; every other check's result is as in B4.

B5
--

The flow's rebuild of the bank with the 840 ps budgets (the stages from placement on now key on the constraints, so
they ran again). Its detailed route ended with one marker, at setup +19.6 ps before the ECO. The ECO stage's reroute
came down from 7,536 violations to 2 in seven iterations and to 1 after 33, where it stayed to the last iteration,
and its round that routes the marker's net again was still going at the end of the working session, so B5 has no
database of its own yet. B4's ECO had ended with 0 markers from the same stage.
