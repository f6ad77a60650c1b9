Run record
==========

Each decisive run of the physical flow has a page of its own in this folder.
The table keeps its main figures. Slack is the functional mode at the slow
corner (1.08 V, 125 C) and hold is at the fast corner, both with ideal clocks
until the tree is built, and from the first full run on with one corner in
each timing session and extracted parasitics after detailed routing. DRC
is the router's count until the kit's deck has run. Area is the standard-cell area without fill, with
the 1.54 mm2 of macros beside it.

=================== ========= ======== ========= ========= ======== ======= ===================
run                 stage     WNS (ns) TNS (ns)  hold (ns) overflow DRC     area (mm2)
=================== ========= ======== ========= ========= ======== ======= ===================
`first-placement`_  placement -2.80    -181      -0.25     not run  not run 1.02 cells, 1.54 macros
`placement-lanes4`_ placement -0.112   -0.12     -0.256    not run  not run 1.03 cells, 1.54 macros
`clock-tree`_       tree      -0.553   -4.06     -5.33     not run  not run 1.13 cells, 1.54 macros
`clock-tree`_       groute    not run  not run   not run   0        not run 1.13 cells, 1.54 macros
`first-route`_      tree      -0.453   -2.87     -0.212    not run  not run 1.13 cells, 1.54 macros
`first-route`_      groute    -0.421   -3.92     -0.414    1        not run 1.14 cells, 1.54 macros
`first-route`_      droute    +0.503   0         -0.357    0        0 (DRT) 1.14 cells, 1.54 macros
`first-route`_      hold ECO  +0.503   0         -0.348    0        0 (DRT) 1.14 cells, 1.54 macros
`second-route`_     groute    -0.544   -7.65     -0.355    0        not run 1.14 cells, 1.54 macros
`third-route`_      ECO       -0.483   -1.24     +0.058    0        not run 1.15 cells, 1.54 macros
`third-route`_      sign-off  -1.258   -4.56     +0.023    0        not run 1.15 cells, 1.54 macros
`fourth-route`_     sign-off  +0.010   0         +0.041    0        7,785   1.16 cells, 1.54 macros
`fifth-route`_      sign-off  +0.040   0         +0.038    0        10      1.16 cells, 1.54 macros
`sixth-route`_      groute    -0.863   -5.75     -0.240    0        not run 1.16 cells, 1.54 macros
`sixth-route`_      sign-off  -0.067   -0.146    +0.0015   0        0       1.16 cells, 1.54 macros
`seventh-route`_    groute    -0.582   -0.84     -0.194    0        not run 1.15 cells, 1.54 macros
`seventh-route`_    sign-off  +0.182   0         +0.011    0        0       1.15 cells, 1.54 macros
`adc-column`_       groute    -0.196   -0.53     -0.191    0        not run not read
`eighth-route`_     groute    -0.196   -0.53     -0.191    0        not run not read
`eighth-route`_     ECO       stopped  stopped   stopped   0        not run not read
`fill-spacing`_     GDS       not run  not run   not run   not run  0       not read
`rehearsal`_        ECO       +0.016   0         +0.032    0        0 (DRT) 1.15 cells, 1.54 macros
`rehearsal`_        sign-off  +0.016   0         +0.031    0        0       1.15 cells, 1.54 macros
`release-1.0`_      groute    -0.196   -0.53     -0.191    0        not run not read
`release-1.0`_      ECO       +0.016   0         +0.032    0        0 (DRT) 1.15 cells, 1.54 macros
`release-1.0`_      sign-off  +0.016   0         +0.031    0        0       1.15 cells, 1.54 macros
`eco-trial`_        ECO       +0.016   0         +0.032    0        0 (own) 1.15 cells, 1.54 macros
`rehearsal-1.1`_    ECO       +0.016   0         +0.032    0        0 (own) 1.15 cells, 1.54 macros
`rehearsal-1.1`_    sign-off  +0.016   0         +0.032    0        0       1.15 cells, 1.54 macros
`release-1.1`_      ECO       +0.016   0         +0.032    0        0 (own) 1.15 cells, 1.54 macros
`release-1.1`_      sign-off  +0.016   0         +0.032    0        0       1.15 cells, 1.54 macros
`trials-1.2`_       groute    -0.435   -2.32     -0.148    0        not run 1.09 cells, 1.54 macros
`trials-1.2`_       groute    -0.417   -0.92     -0.033    0        not run 1.09 cells, 1.54 macros
`trials-1.2`_       ECO       -0.922   -5.93     +0.012    0        0 (own) not read
`release-2.0`_      placement -0.339   -0.76     -0.259    not run  not run 1.03 cells, 1.54 macros
`release-2.0`_      tree      -0.234   -0.48     -0.114    not run  not run 1.14 cells, 1.54 macros
`release-2.0`_      groute    -1.086   -21.07    -0.310    0        not run not read
`release-2.0`_      ECO       +0.258   0         +0.101    0        0 (DRT) not read
`release-2.0`_      sign-off  +0.258   0         +0.101    0        0       1.15 cells, 1.54 macros
`release-2.1`_      placement -0.250   -0.65     -0.263    not run  not run 1.03 cells, 1.54 macros
`release-2.1`_      tree      +0.050   0         -0.147    not run  not run not read
`release-2.1`_      groute    -0.131   -0.13     -0.222    0        not run not read
`release-2.1`_      ECO       +0.214   0         +0.043    0        0 (DRT) not read
`release-2.1`_      sign-off  +0.214   0         +0.043    0        0       1.15 cells, 1.54 macros
`antenna-diodes`_   placement -0.250   -0.65     -0.263    not run  not run 1.03 cells, 1.54 macros
`antenna-diodes`_   tree      +0.050   0         -0.147    not run  not run not read
`antenna-diodes`_   groute    -1.011   -3.14     -0.388    0        not run not read
`antenna-diodes`_   ECO       +0.256   0         +0.042    0        0 (DRT) not read
`antenna-diodes`_   sign-off  +0.256   0         +0.042    0        0       1.18 cells, 1.54 macros
=================== ========= ======== ========= ========= ======== ======= ===================

.. _first-placement: first-placement.rst
.. _placement-lanes4: placement-lanes4.rst
.. _clock-tree: clock-tree.rst
.. _first-route: first-route.rst
.. _second-route: second-route.rst
.. _third-route: third-route.rst
.. _fourth-route: fourth-route.rst
.. _fifth-route: fifth-route.rst
.. _sixth-route: sixth-route.rst
.. _seventh-route: seventh-route.rst
.. _adc-column: adc-column.rst
.. _eighth-route: eighth-route.rst
.. _fill-spacing: fill-spacing.rst
.. _rehearsal: rehearsal.rst
.. _release-1.0: release-1.0.rst
.. _eco-trial: eco-trial.rst
.. _rehearsal-1.1: rehearsal-1.1.rst
.. _release-1.1: release-1.1.rst
.. _trials-1.2: trials-1.2.rst
.. _release-2.0: release-2.0.rst
.. _release-2.1: release-2.1.rst
.. _antenna-diodes: antenna-diodes.rst

``signoff.csv`` holds the figures that ``signoff run ... --record`` wrote in the
whole sign-offs with ``--record`` (generated by sign-off): the rows named
hopeite are release 1.0's release run, those named hopeite-eco release
1.1's, and those named hopeite-r2 release 2.0's sign-off and those named
hopeite-r21 release 2.1's second layout (neither a release run; the first
layout's rows were replaced, and are in the file at commit 868e0b0).

The placement picture of the latest run is ``place.png`` (``make picture``), and the routed layout ``layout.png`` (``make picture-routed``, from the release run). ``layout-1.1.png`` is release 1.1's release run (``make picture-routed`` on the ECO's flow folder; byte for byte the third rehearsal's). ``place-2.0.png`` and ``layout-2.0.png`` are release 2.0's placement and routed layout, and ``place-2.1.png`` and ``layout-2.1.png`` release 2.1's (``make r2-picture-placed``, ``make r2-picture``); the layout picture is of the second layout, whose placement gave the same timing as the first one's.

Release 1.1's rows read the ECO's own check of its wiring (``own``: the
router's checker on the spliced database) at the ECO stage.
