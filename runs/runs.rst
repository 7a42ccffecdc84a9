=================================
Frogfish-FTQ layout runs
=================================

.. sectnum::

Runs
====

Each full layout run of Frogfish-FTQ at ``RAS_DEPTH`` = 24 has a row here,
under the name of its record in ``runs/``. The figures are the flow's at
the last stage reached, at the slow corner for setup and over both corners
for hold. Overflow is the global route's count of tracks left over, and the
DRC count is the detailed router's. Area is the core area, and the instance
count includes taps, decap and filler cells.

The runs are given in the table.

=================== ============ ========= ======== ========= ========== ===== =========== ===========
Run                 Stage        WNS (ps)  TNS (ps) Hold (ps) Overflow   DRC   Area (um2)  Instances
=================== ============ ========= ======== ========= ========== ===== =========== ===========
place_1             final, GDS   +80.3     0        +14.6     0          0     26,427.8    92,505
place_2 iteration 1 final, GDS   +60.8     0        +11.8     2          0     20,403.8    72,736
place_2 iteration 2 final, GDS   +56.2     0        +11.3     4          0     20,403.8    72,153
place_2 iteration 3 final, GDS   +61.8     0        +15.3     4          0     20,403.8    72,391
place_2             final, GDS   +91.2     0        +12.9     5          0     20,403.8    72,256
place_3             final, GDS   +96.0     0        +13.8     6          0     20,403.8    73,125
=================== ============ ========= ======== ========= ========== ===== =========== ===========

Notes
=====

``place_2`` iteration 1 used the earlier layer capacitance and a first rule
for the chain ends. Its routed nets gave the first capacitance fit.
Iteration 2 used that fit, and its sign-off read 71.1 ps of setup slack and
13.5 ps of hold slack but 3.05% of drop on VDD. Iteration 3 has M5 straps
at half the pitch, and its nets gave the second fit. The last ``place_2``
row (iteration 4) uses the second fit and the RTL at commit ``ddbabc9``.
Its sign-off ended SIGNOFF PASS with 97.9 ps of setup slack, 2.7 ps of
hold slack and 2.17% of drop on VDD.
``place_3`` is the RTL of the second freeze with the layer capacitance
fitted to sign-off's extraction. Its sign-off ended SIGNOFF PASS with
103.2 ps of setup slack, 11.1 ps of hold slack and 2.20% of drop on VSS,
and the project's six checks passed. ``make signoff`` from a clean clone
rebuilt it and passed again with the same figures. It is the layout handed
over.
Records of the runs are ``runs/place_1.rst``, ``runs/place_2.rst`` and
``runs/place_3.rst``.
