run,level,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),placement overflow,router DRC,cells,area with macros (um2),record
columns-32,score_partition,synthesis,,,,,,15639,7766.5,column_count.rst
columns-16,score_partition,synthesis,,,,,,11208,7151.4,column_count.rst
place-1,score_partition,placement (SS; ideal clocks),+32.6,0.0,,,,,,score_partition_placement.rst
place-2,score_partition,placement (SS; ideal clocks),+40.7,0.0,-6.7,0.099,,16605,8202,score_partition_placement.rst
