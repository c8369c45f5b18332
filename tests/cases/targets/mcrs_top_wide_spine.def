VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcrs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 802224 189000 ) ;
COMPONENTS 8 ;
- u_port0 mcrs_port + FIXED ( 20304 100440 ) N ;
- u_port1 mcrs_port + FIXED ( 212112 100440 ) N ;
- u_port2 mcrs_port + FIXED ( 403920 100440 ) N ;
- u_port3 mcrs_port + FIXED ( 595728 100440 ) N ;
- u_port4 mcrs_port + FIXED ( 20304 2160 ) FS ;
- u_port5 mcrs_port + FIXED ( 212112 2160 ) FS ;
- u_port6 mcrs_port + FIXED ( 403920 1080 ) FS ;
- u_port7 mcrs_port + FIXED ( 595728 2160 ) FS ;
END COMPONENTS
END DESIGN
