s/^\(    - u_viewfifo\.u_sram\.u_macro fakeram7_256x32 + [A-Z]* \)( [0-9]* [0-9]* )/\1( 1080 1080 )/
