.. Made by scripts/power/tables.py. Run make power-record to make it again.

Power by group, mW
~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from ``report.json`` and ``power/instances.tsv`` of release-2-tile and release-2-eco.

.. list-table::
   :header-rows: 1

   * - Group
     - dpa_tile
     - dpa_top-eco
   * - power
     - 11.379
     - 159.612
   * - internal power
     - 7.285
     - 31.248
   * - switching power
     - 3.714
     - 5.481
   * - leakage power
     - 0.380
     - 2.354
   * - clock power
     - 1.657
     - 1.582
   * - sequential power
     - 5.745
     - 3.250
   * - combinational power
     - 3.977
     - 7.438
   * - macro power
     - 0.000
     - 147.342
   * - macro power, 11 SRAMs (instances.tsv)
     - 
     - 26.813
   * - macro power, 8 tiles (macro less SRAMs)
     - 
     - 120.528
   * - leakage, SRAMs (instances.tsv)
     - 
     - 1.418
   * - leakage, standard cells (instances.tsv)
     - 0.380
     - 0.936

Leakage of dpa_tile by class and flavour, cells / uW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from ``power/instances.tsv`` of release-2-tile (SS, sign-off's workload), with the clock network traced in the session at SS.

.. list-table::
   :header-rows: 1

   * - Class
     - SLVT
     - LVT
     - RVT
     - All
   * - flops and latches
     - 0 / 0.0
     - 6,546 / 164.1
     - 0 / 0.0
     - 6,546 / 164.1
   * - clock network
     - 0 / 0.0
     - 592 / 18.6
     - 56 / 0.2
     - 648 / 18.8
   * - buffers and inverters
     - 846 / 95.9
     - 624 / 3.4
     - 8,084 / 7.5
     - 9,554 / 106.8
   * - logic
     - 711 / 37.9
     - 4,242 / 39.0
     - 11,505 / 13.7
     - 16,458 / 90.6
   * - fill and tap
     - 3,171 / 0.0
     - 42,732 / 0.0
     - 63,358 / 0.0
     - 109,261 / 0.0
   * - all
     - 4,728 / 133.8
     - 54,736 / 225.1
     - 83,003 / 21.4
     - 142,467 / 380.3

Leakage of dpa_top-eco by class and flavour, cells / uW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from ``power/instances.tsv`` of release-2-eco (SS, sign-off's workload), with the clock network traced in the session at SS.

.. list-table::
   :header-rows: 1

   * - Class
     - SLVT
     - LVT
     - RVT
     - All
   * - flops and latches
     - 0 / 0.0
     - 7,435 / 196.7
     - 2 / 0.0
     - 7,437 / 196.7
   * - clock network
     - 0 / 0.0
     - 981 / 31.4
     - 0 / 0.0
     - 981 / 31.4
   * - buffers and inverters
     - 5,547 / 557.3
     - 4,216 / 40.1
     - 27,249 / 41.0
     - 37,012 / 638.4
   * - logic
     - 686 / 53.9
     - 476 / 4.3
     - 9,708 / 11.6
     - 10,870 / 69.8
   * - fill and tap
     - 60,444 / 0.0
     - 98,204 / 0.0
     - 663,235 / 0.0
     - 821,883 / 0.0
   * - all
     - 66,677 / 611.3
     - 111,312 / 272.5
     - 700,194 / 52.6
     - 878,183 / 936.4

Standard-cell leakage in the flow's timer, uW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the sessions of ``scripts/power/session.tcl`` on the final databases and their SPEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - SS
     - TT
     - SS/TT
   * - dpa_tile
     - flops and latches
     - 167.7
     - 17.4
     - 9.61
   * - dpa_tile
     - clock network
     - 14.2
     - 1.3
     - 10.66
   * - dpa_tile
     - buffers and inverters
     - 60.0
     - 9.2
     - 6.51
   * - dpa_tile
     - logic
     - 86.0
     - 10.7
     - 8.06
   * - dpa_tile
     - all standard cells
     - 327.9
     - 38.7
     - 8.48
   * - dpa_tile
     - all standard cells, sign-off's workload
     - 380.3
     - 
     - 
   * - dpa_top-eco
     - flops and latches
     - 193.2
     - 20.3
     - 9.51
   * - dpa_top-eco
     - clock network
     - 23.5
     - 2.2
     - 10.82
   * - dpa_top-eco
     - buffers and inverters
     - 563.6
     - 84.5
     - 6.67
   * - dpa_top-eco
     - logic
     - 68.8
     - 9.3
     - 7.39
   * - dpa_top-eco
     - all standard cells
     - 849.0
     - 116.3
     - 7.30
   * - dpa_top-eco
     - all standard cells, sign-off's workload
     - 936.4
     - 
     - 

Leakage of common cells at SS, nW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the kit's SS and TT Liberty files, the mean over each cell's leakage states.

.. list-table::
   :header-rows: 1

   * - Cell
     - SLVT
     - LVT
     - RVT
     - SLVT/LVT
     - LVT/RVT
     - LVT SS/TT
   * - SDFHx1
     - 80.81
     - 12.67
     - 1.86
     - 6.4
     - 6.8
     - 9.7
   * - DFFHQNx1
     - 68.70
     - 10.76
     - 1.57
     - 6.4
     - 6.8
     - 9.7
   * - BUFx2
     - 41.04
     - 6.45
     - 0.94
     - 6.4
     - 6.8
     - 9.6
   * - BUFx3
     - 61.57
     - 9.67
     - 1.41
     - 6.4
     - 6.8
     - 9.6
   * - BUFx4
     - 71.86
     - 11.28
     - 1.65
     - 6.4
     - 6.8
     - 9.6
   * - BUFx6f
     - 123.14
     - 19.34
     - 2.83
     - 6.4
     - 6.8
     - 9.6
   * - BUFx12
     - 215.57
     - 33.84
     - 4.95
     - 6.4
     - 6.8
     - 9.6
   * - INVx1
     - 15.35
     - 2.42
     - 0.35
     - 6.4
     - 6.8
     - 9.6
   * - INVx2
     - 30.70
     - 4.83
     - 0.71
     - 6.4
     - 6.8
     - 9.6
   * - NAND2xp5
     - 13.19
     - 2.07
     - 0.30
     - 6.4
     - 7.0
     - 8.9
   * - NOR2xp33
     - 9.46
     - 1.49
     - 0.23
     - 6.3
     - 6.6
     - 11.1
   * - AO21x1
     - 35.07
     - 5.50
     - 0.80
     - 6.4
     - 6.9
     - 9.4

Origins and slacks of dpa_top-eco
---------------------------------

Placed cells of dpa_top-eco by origin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the DEF of every stage of dpa_top and of dpa_top-eco's final database, the synthesized netlist, and ``power/instances.tsv`` of release-2-eco.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - SLVT
     - LVT
     - RVT
     - Leakage at SS, uW
   * - synthesis
     - 20,283
     - 646
     - 8,208
     - 11,429
     - 259.2
   * - repair_design (route)
     - 15,418
     - 1,840
     - 651
     - 12,927
     - 259.6
   * - timing-driven buffering (global placement)
     - 10,555
     - 2,942
     - 2,696
     - 4,917
     - 306.2
   * - hold repair (clock)
     - 2,641
     - 0
     - 0
     - 2,641
     - 4.3
   * - hold repair (route)
     - 2,540
     - 0
     - 0
     - 2,540
     - 3.7
   * - tile pin repeaters
     - 1,956
     - 54
     - 361
     - 1,541
     - 11.4
   * - clock tree
     - 922
     - 0
     - 922
     - 0
     - 28.7
   * - functional ECO
     - 597
     - 594
     - 3
     - 0
     - 47.3
   * - setup repair (clock)
     - 549
     - 37
     - 82
     - 430
     - 2.9
   * - port buffers
     - 374
     - 37
     - 124
     - 213
     - 4.4
   * - hold repair (eco)
     - 258
     - 0
     - 0
     - 258
     - 0.3
   * - repair_design (place)
     - 178
     - 67
     - 61
     - 50
     - 6.2
   * - setup repair (route)
     - 16
     - 10
     - 0
     - 6
     - 1.3
   * - repair_design (clock)
     - 11
     - 6
     - 0
     - 5
     - 0.9
   * - scan lockups
     - 2
     - 0
     - 0
     - 2
     - 0.0
   * - all placed cells
     - 56,300
     - 6,233
     - 13,108
     - 36,959
     - 936.4

Buffers and inverters added to dpa_top-eco by the layout, by master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the DEF of dpa_top-eco's final database.

.. list-table::
   :header-rows: 1

   * - Origin
     - Masters, most used first
   * - repair_design (route)
     - BUFx2 8,255, BUFx3 4,112, BUFx5 1,644, BUFx6f 539, BUFx4f 479, BUFx4 125
   * - timing-driven buffering (global placement)
     - BUFx2 7,116, BUFx3 2,353, BUFx4 506, BUFx5 419, BUFx6f 112, BUFx8 24
   * - hold repair (clock)
     - BUFx2 1,365, BUFx4 1,276
   * - hold repair (route)
     - BUFx2 1,952, BUFx4 588
   * - tile pin repeaters
     - BUFx2 1,685, BUFx4 220, BUFx3 38, BUFx5 9, BUFx6f 3, BUFx12f 1
   * - clock tree
     - BUFx4 541, BUFx6f 245, BUFx12 91, BUFx8 29, BUFx16f 16
   * - functional ECO
     - BUFx2 340, INVx1 32, BUFx3 18, BUFx5 7, INVx2 6
   * - setup repair (clock)
     - INVx1 10, INVx2 3
   * - port buffers
     - BUFx2 320, BUFx3 51, BUFx6f 2, BUFx4 1
   * - hold repair (eco)
     - BUFx2 256, BUFx4 2
   * - repair_design (place)
     - BUFx2 80, BUFx3 45, BUFx4 19, BUFx6f 5, BUFx16f 5, BUFx5 1
   * - setup repair (route)
     - BUFx3 14, BUFx5 1, BUFx2 1
   * - repair_design (clock)
     - BUFx3 7, BUFx6f 2, BUFx5 2

Buffers and inverters that the layout added to dpa_top-eco, by the net they serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the nets of dpa_top-eco's final database (session at SS) and the origins above. Each added buffer or inverter off the clock network is traced back through the others to the driver that synthesis left, and forward to the pins that the net feeds. The span is the half perimeter of the box round the driver, the tree's buffers and the standard cells that it feeds.

.. list-table::
   :header-rows: 1

   * - Net from synthesis
     - Nets
     - Median span, um
     - repair_design
     - timing-driven buffering
     - hold repair
     - tile pin repeaters
     - port buffers
     - setup repair
     - All
   * - between the top's own cells
     - 7,214
     - 17
     - 6,562
     - 4,013
     - 4,978
     - 0
     - 0
     - 25
     - 15,578
   * - into or out of tiles
     - 1,220
     - 63
     - 3,591
     - 2,906
     - 3
     - 1,923
     - 32
     - 2
     - 8,457
   * - into or out of SRAMs
     - 910
     - 53
     - 3,894
     - 2,241
     - 322
     - 0
     - 0
     - 0
     - 6,457
   * - from ports
     - 377
     - 59
     - 472
     - 287
     - 130
     - 25
     - 173
     - 0
     - 1,087
   * - high fanout from port scan_en
     - 1
     - 531
     - 587
     - 403
     - 6
     - 8
     - 0
     - 1
     - 1,005
   * - high fanout (over 64 loads)
     - 50
     - 79
     - 411
     - 489
     - 0
     - 0
     - 0
     - 1
     - 901
   * - to ports
     - 169
     - 28
     - 68
     - 216
     - 0
     - 0
     - 169
     - 0
     - 453
   * - all
     - 9,941
     - 
     - 15,585
     - 10,555
     - 5,439
     - 1,956
     - 374
     - 29
     - 33,938

Buffers and inverters of dpa_top-eco off the clock network, by setup slack at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the session at SS (flow constraints, final SPEF) and ``power/instances.tsv``. The savings take the kit's leakage ratios of 6.4 (SLVT to LVT) and 6.8 (LVT to RVT) for a buffer of the same drive.

.. list-table::
   :header-rows: 1

   * - Worst setup slack through the cell
     - SLVT, cells / uW
     - LVT, cells / uW
     - RVT, cells / uW
     - SLVT to LVT saves, uW
     - LVT to RVT saves, uW
   * - under 25 ps
     - 0 / 0.0
     - 0 / 0.0
     - 0 / 0.0
     - 0.0
     - 0.0
   * - 25 to 50 ps
     - 0 / 0.0
     - 0 / 0.0
     - 0 / 0.0
     - 0.0
     - 0.0
   * - 50 to 100 ps
     - 0 / 0.0
     - 0 / 0.0
     - 0 / 0.0
     - 0.0
     - 0.0
   * - 100 to 200 ps
     - 205 / 24.5
     - 97 / 0.9
     - 410 / 0.7
     - 20.7
     - 0.8
   * - 200 ps or more
     - 5,335 / 531.7
     - 4,116 / 39.1
     - 26,782 / 40.2
     - 448.2
     - 33.4
   * - untimed
     - 7 / 1.1
     - 3 / 0.1
     - 57 / 0.1
     - 1.0
     - 0.1
   * - all
     - 5,547 / 557.3
     - 4,216 / 40.1
     - 27,249 / 41.0
     - 469.8
     - 34.2

Hold buffers of dpa_top-eco by the hold slack at FF above the 6 ps margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the session at FF (flow constraints, final SPEF) and ``power/instances.tsv``. A chain of hold buffers counts at the worst hold slack through any of its buffers.

.. list-table::
   :header-rows: 1

   * - Slack above margin
     - Buffers
     - Leakage at SS, uW
   * - under 10 ps
     - 43
     - 0.1
   * - 10 to 25 ps
     - 2,502
     - 3.4
   * - 25 to 50 ps
     - 2,299
     - 3.8
   * - 50 to 100 ps
     - 595
     - 1.0
   * - 100 ps or more
     - 0
     - 0.0
   * - all hold buffers
     - 5,439
     - 8.2

Origins and slacks of dpa_tile
------------------------------

Placed cells of dpa_tile by origin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the DEF of every stage of dpa_tile and of dpa_tile's final database, the synthesized netlist, and ``power/instances.tsv`` of release-2-tile.

.. list-table::
   :header-rows: 1

   * - Origin
     - Cells
     - SLVT
     - LVT
     - RVT
     - Leakage at SS, uW
   * - synthesis
     - 28,456
     - 1,045
     - 11,185
     - 16,226
     - 267.2
   * - hold repair (clock)
     - 1,880
     - 0
     - 0
     - 1,880
     - 3.2
   * - timing-driven buffering (global placement)
     - 1,092
     - 507
     - 92
     - 493
     - 88.0
   * - clock tree
     - 592
     - 0
     - 592
     - 0
     - 18.6
   * - hold repair (eco)
     - 406
     - 0
     - 0
     - 406
     - 0.5
   * - hold repair (route)
     - 335
     - 0
     - 0
     - 335
     - 0.4
   * - port buffers
     - 276
     - 1
     - 61
     - 214
     - 1.6
   * - setup repair (clock)
     - 119
     - 4
     - 25
     - 90
     - 0.6
   * - repair_design (place)
     - 50
     - 0
     - 49
     - 1
     - 0.0
   * - all placed cells
     - 33,206
     - 1,557
     - 12,004
     - 19,645
     - 380.3

Buffers and inverters added to dpa_tile by the layout, by master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the DEF of dpa_tile's final database.

.. list-table::
   :header-rows: 1

   * - Origin
     - Masters, most used first
   * - hold repair (clock)
     - BUFx2 1,300, BUFx4 580
   * - timing-driven buffering (global placement)
     - INVx1 287, BUFx3 209, BUFx2 142, BUFx5 105, INVx2 80, BUFx6f 77
   * - clock tree
     - BUFx6f 309, BUFx4 198, BUFx12 65, BUFx8 20
   * - hold repair (eco)
     - BUFx2 406
   * - hold repair (route)
     - BUFx2 335
   * - port buffers
     - BUFx2 188, BUFx3 49, BUFx4 38, BUFx12f 1
   * - setup repair (clock)
     - INVx1 23
   * - repair_design (place)
     - BUFx2 1

Buffers and inverters that the layout added to dpa_tile, by the net they serve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the nets of dpa_tile's final database (session at SS) and the origins above. Each added buffer or inverter off the clock network is traced back through the others to the driver that synthesis left, and forward to the pins that the net feeds. The span is the half perimeter of the box round the driver, the tree's buffers and the standard cells that it feeds.

.. list-table::
   :header-rows: 1

   * - Net from synthesis
     - Nets
     - Median span, um
     - hold repair
     - timing-driven buffering
     - port buffers
     - setup repair
     - repair_design
     - All
   * - between the top's own cells
     - 2,374
     - 4
     - 2,138
     - 633
     - 0
     - 23
     - 0
     - 2,794
   * - from ports
     - 238
     - 18
     - 479
     - 0
     - 238
     - 0
     - 0
     - 717
   * - high fanout from port scan_en
     - 1
     - 181
     - 1
     - 349
     - 1
     - 0
     - 0
     - 351
   * - high fanout (over 64 loads)
     - 37
     - 25
     - 1
     - 91
     - 0
     - 0
     - 1
     - 93
   * - to ports
     - 37
     - 26
     - 2
     - 16
     - 37
     - 0
     - 0
     - 55
   * - all
     - 2,687
     - 
     - 2,621
     - 1,089
     - 276
     - 23
     - 1
     - 4,010

Buffers and inverters of dpa_tile off the clock network, by setup slack at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the session at SS (flow constraints, final SPEF) and ``power/instances.tsv``. The savings take the kit's leakage ratios of 6.4 (SLVT to LVT) and 6.8 (LVT to RVT) for a buffer of the same drive.

.. list-table::
   :header-rows: 1

   * - Worst setup slack through the cell
     - SLVT, cells / uW
     - LVT, cells / uW
     - RVT, cells / uW
     - SLVT to LVT saves, uW
     - LVT to RVT saves, uW
   * - under 25 ps
     - 0 / 0.0
     - 0 / 0.0
     - 0 / 0.0
     - 0.0
     - 0.0
   * - 25 to 50 ps
     - 25 / 1.3
     - 13 / 0.0
     - 1 / 0.0
     - 1.1
     - 0.0
   * - 50 to 100 ps
     - 129 / 5.7
     - 100 / 0.3
     - 65 / 0.0
     - 4.8
     - 0.3
   * - 100 to 200 ps
     - 482 / 73.7
     - 237 / 1.0
     - 329 / 0.2
     - 62.1
     - 0.9
   * - 200 ps or more
     - 210 / 15.3
     - 269 / 2.0
     - 7,689 / 7.3
     - 12.9
     - 1.7
   * - untimed
     - 0 / 0.0
     - 5 / 0.0
     - 0 / 0.0
     - 0.0
     - 0.0
   * - all
     - 846 / 95.9
     - 624 / 3.4
     - 8,084 / 7.5
     - 80.8
     - 2.9

Hold buffers of dpa_tile by the hold slack at FF above the 6 ps margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Made by ``scripts/power/tables.py`` from the session at FF (flow constraints, final SPEF) and ``power/instances.tsv``. A chain of hold buffers counts at the worst hold slack through any of its buffers.

.. list-table::
   :header-rows: 1

   * - Slack above margin
     - Buffers
     - Leakage at SS, uW
   * - under 10 ps
     - 68
     - 0.1
   * - 10 to 25 ps
     - 2,494
     - 4.0
   * - 25 to 50 ps
     - 59
     - 0.1
   * - 50 to 100 ps
     - 0
     - 0.0
   * - 100 ps or more
     - 0
     - 0.0
   * - all hold buffers
     - 2,621
     - 4.2
