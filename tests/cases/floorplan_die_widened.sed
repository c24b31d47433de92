# a die one site column wider than the frozen outline
s/^DIEAREA ( 0 0 ) ( 112320 168480 ) ;$/DIEAREA ( 0 0 ) ( 112752 168480 ) ;/
