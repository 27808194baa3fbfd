# release 2.1's width and 249 rows, from the band plan of the specification's 'Derivative sjs_c'
set core_width 1629.12
set core_height 941.22
set die_width 1649.28
set die_height 963.90
