Power grid pitch
================

The flow's own static drop analysis (SS, default activity, 56.6 mW of which
18.8 mW in the macros) read 4.58% on VDD and 5.07% on VSS on the routed
design of run F2, against the limit of 3% per rail. The worst points were at
the front-buffer banks and at the west logic next to the keep-out.

The grid was rebuilt on the routed database for each row below.

====  ====  =====  =====  ===========  =====  =====
M5    M6    M7     M8/M9  Bank straps  VDD    VSS
====  ====  =====  =====  ===========  =====  =====
10.8  10.8  21.6   21.6   none         4.58%  5.07%
10.8  10.8  21.6   21.6   2.16 um      3.74%  4.34%
10.8  10.8  21.6   10.8   2.16 um      3.48%  3.72%
5.4   10.8  21.6   10.8   2.16 um      3.19%  3.63%
5.4   5.4   21.6   10.8   2.16 um      1.59%  1.84%
5.4   5.4   10.8   10.8   2.16 um      1.10%  1.09%
====  ====  =====  =====  ===========  =====  =====

Pitches are in um. M5 and M6 were set to 5.4 um, M7 kept at 21.6 um because
it carries signals, M8 and M9 set to 10.8 um, and M5 straps at 2.16 um were
added over the four banks. The full rerun (F3) read 1.45% on VDD and 1.84%
on VSS. These are the flow's estimates with default activity and the
macros' Liberty power, not the sign-off figure at the workload's power.
