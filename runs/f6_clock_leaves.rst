Memory-clock leaves
===================

Runs S2 and S3 failed the sign-off clock check on the slew at 8 register clock
pins at the typical corner (82.0 ps in S3, limit 60 ps). The leaf buffer that
took front-buffer bank 2's read clock was wired 27.5 um to its nearest
register, and that wire and the macro pin slowed the edge at every register on
the leaf. Run F6 (RTL of commit de8ac30, flow of commit 135ad29) drives every
leaf that takes a memory clock pin with BUFx12.

The sign-off command's crossings, slack and electrical checks on the layout of
F6 (``--only``, so the verdict is PARTIAL):

::

    crossings    pass
    slack        pass   setup +29.6 ps (func and capture, SS), hold +6.0 ps (func and capture, FF), shift hold +10.4 ps (FF)
    electrical   pass

=================================  ==============  ==============
Figure                             S3 (c6daabb)    F6 (135ad29)
=================================  ==============  ==============
Worst clock-pin slew, TT           82.0 ps         49.5 ps
Insertion, fabric / buffer (ps)    321.7 / 347.3   318.2 / 322.6
Skew, fabric / buffer (ps)         27.3 / 51.1     24.1 / 26.2
Worst setup, all modes (ps)        +36.7           +29.6
Cells after routing, without fill  51,920          51,650
=================================  ==============  ==============

The slew figure of F6 comes from sign-off's timing data, not from its clocks
check: the clocks check runs after a per-port audit of about 70 minutes, and
no whole run has judged F6 yet. The layout picture in this folder is F6.
