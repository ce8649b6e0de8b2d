Static drop at the workload's power
===================================

The first whole sign-off run on the layout of run F5 (run S2) measured the
static drop at the power of the workload run, 74 mW with the macros at the
specification's 4 mW and 3 mW.

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.1224 % (at most 3), 19.7 mV at u_front_buffer.u_bank2.u_macro (36.2, 99.744)

The worst point lies on front-buffer bank 2, the most loaded macro column,
where current reaches the M9 pins through M7 straps 21.6 um apart. Run I2
rebuilt the layout from a clean checkout with the M7 straps at 10.8 um, the
pitch of the M8/M9 mesh above them, and ran the sign-off command's power and
ir checks on it.

==========================  ==============  ==============
Figure                      F5 (S2)         I2
==========================  ==============  ==============
Drop, worst rail            3.12% (VSS)     1.49%
Power at the workload       not recorded    74.0 mW
Router violations           0               0
Setup, flow mode, SS (ps)   +80.2 / +31.8   +63.4 / +31.8
Hold, flow mode (ps)        +4.2            +4.4
Cells after routing         51,892          51,920
==========================  ==============  ==============

The M7 pitch change is in commit c6daabb. The figures rest on the macros'
typical-only views and the specification's macro powers, so they are
estimates.
