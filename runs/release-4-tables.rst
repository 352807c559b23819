.. Made by scripts/power/recovery_tables.py (make recovery-record).

dpa_tile: power by group, mW (``report.json`` of dpa_tile and dpa_tile-rec runs):

=============  ===========  ===========  =====
Group          Release 1.1  Release 1.2  Ratio
=============  ===========  ===========  =====
Total          11.379       10.630       0.934
Internal       7.285        6.821        0.936
Switching      3.714        3.675        0.990
Leakage        0.380        0.134        0.352
Clock          1.657        1.638        0.988
Sequential     5.745        5.234        0.911
Combinational  3.977        3.759        0.945
Macro          0.000        0.000        -    
=============  ===========  ===========  =====

dpa_tile: standard-cell leakage at SS, uW (``power/instances.tsv`` of dpa_tile and dpa_tile-rec, without fill and tap cells):

=======  ==================  =========  ===========  =========  ===========
Flavour  Class               Cells 1.1  Leakage 1.1  Cells 1.2  Leakage 1.2
=======  ==================  =========  ===========  =========  ===========
SLVT     Buffers, inverters  846        95.9         146        8.5        
SLVT     Logic               711        37.9         261        14.9       
LVT      Flops and latches   6,546      164.1        441        10.8       
LVT      Clock network       592        18.6         592        18.6       
LVT      Buffers, inverters  624        3.4          394        2.2        
LVT      Logic               4,242      39.0         3,189      31.2       
RVT      Flops and latches   0          0.0          6,105      22.2       
RVT      Clock network       56         0.2          56         0.2        
RVT      Buffers, inverters  8,084      7.5          9,014      9.7        
RVT      Logic               11,505     13.7         13,008     15.4       
All                          33,206     380.3        33,206     133.9      
=======  ==================  =========  ===========  =========  ===========

dpa_tile: swaps by flavour and class (``dpa_tile-rec/final/swaps.txt``):

===========  ==================  =====
Swap         Class               Cells
===========  ==================  =====
LVT to RVT   Buffers, inverters  409  
LVT to RVT   Flops and latches   6,105
LVT to RVT   Logic               1,312
SLVT to LVT  Buffers, inverters  179  
SLVT to LVT  Logic               259  
SLVT to RVT  Buffers, inverters  521  
SLVT to RVT  Logic               191  
All                              8,976
===========  ==================  =====

dpa_tile: timing (dpa_tile and dpa_tile-rec, and the flow's endpoint slacks before and after the stage):

===============================================  ===========  ===========
Figure                                           Release 1.1  Release 1.2
===============================================  ===========  ===========
Worst setup at SS, sign-off                      45.2 ps      42.1 ps    
Worst hold at FF, sign-off                       8.7 ps       8.9 ps     
Endpoints within 50 ps of setup at SS, sign-off  1            31         
Worst setup at SS, flow                          37.0 ps      35.1 ps    
Worst hold at FF, flow                           9.1 ps       9.1 ps     
Endpoints within 50 ps of setup at SS, flow      8            168        
Clock latency, sign-off                          not run      185.1 ps   
Clock skew, sign-off                             not run      32.3 ps    
Port skew, sign-off                              not run      15.0 ps    
===============================================  ===========  ===========

dpa_tile: frozen figures (``report.json`` of dpa_tile-rec):

=============  =====
Figure         Value
=============  =====
cells_added    0    
cells_removed  0    
cells_resized  8,976
cells_moved    0    
nets_rerouted  0    
=============  =====

dpa_top: power by group, mW (``report.json`` of dpa_top-eco and dpa_top-rec runs):

=============  ===========  ===========  =====
Group          Release 1.1  Release 1.2  Ratio
=============  ===========  ===========  =====
Total          68.584       152.388      -    
Internal       31.248       30.768       0.985
Switching      5.481        5.457        0.996
Leakage        2.354        1.621        0.688
Clock          1.582        1.572        0.993
Sequential     3.250        2.832        0.872
Combinational  7.438        6.628        0.891
Macro          56.313       141.356      -    
=============  ===========  ===========  =====

The runs count hardened blocks differently: with the power of their own sign-off run none before and dpa_tile after, the others with their Liberty views alone, so the total and macro rows are not compared.

dpa_top: standard-cell leakage at SS, uW (``power/instances.tsv`` of dpa_top-eco and dpa_top-rec, without fill and tap cells):

=======  ==================  =========  ===========  =========  ===========
Flavour  Class               Cells 1.1  Leakage 1.1  Cells 1.2  Leakage 1.2
=======  ==================  =========  ===========  =========  ===========
SLVT     Buffers, inverters  5,547      557.3        462        48.4       
SLVT     Logic               686        53.9         147        12.9       
LVT      Flops and latches   7,435      196.7        134        3.2        
LVT      Clock network       981        31.4         981        31.4       
LVT      Buffers, inverters  4,216      40.1         401        6.5        
LVT      Logic               476        4.3          152        1.8        
RVT      Flops and latches   2          0.0          7,303      28.0       
RVT      Buffers, inverters  27,249     41.0         36,149     57.7       
RVT      Logic               9,708      11.6         10,571     13.0       
All                          56,300     936.4        56,300     203.0      
=======  ==================  =========  ===========  =========  ===========

dpa_top: swaps by flavour and class (``dpa_top-rec/final/swaps.txt``):

===========  ==================  ======
Swap         Class               Cells 
===========  ==================  ======
LVT to RVT   Buffers, inverters  4,067 
LVT to RVT   Flops and latches   7,301 
LVT to RVT   Logic               376   
SLVT to LVT  Buffers, inverters  252   
SLVT to LVT  Logic               52    
SLVT to RVT  Buffers, inverters  4,833 
SLVT to RVT  Logic               487   
All                              17,368
===========  ==================  ======

dpa_top: timing (dpa_top-eco and dpa_top-rec, and the flow's endpoint slacks before and after the stage):

===============================================  ===========  ===========
Figure                                           Release 1.1  Release 1.2
===============================================  ===========  ===========
Worst setup at SS, sign-off                      150.4 ps     46.2 ps    
Worst hold at FF, sign-off                       6.4 ps       6.5 ps     
Endpoints within 50 ps of setup at SS, sign-off  0            2          
Worst setup at SS, flow                          123.8 ps     58.3 ps    
Worst hold at FF, flow                           6.1 ps       7.1 ps     
Endpoints within 50 ps of setup at SS, flow      0            0          
Clock latency, sign-off                          not run      434.9 ps   
Clock skew, sign-off                             not run      68.9 ps    
Port skew, sign-off                              not run      34.5 ps    
===============================================  ===========  ===========

dpa_top: frozen figures (``report.json`` of dpa_top-rec):

=============  ======
Figure         Value 
=============  ======
cells_added    0     
cells_removed  0     
cells_resized  17,368
cells_moved    0     
nets_rerouted  0     
=============  ======
