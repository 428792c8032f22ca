# ============================================================================
# misplaced.def - planted fault: slice 2 mirrored, with a 20.8 um channel
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jacinth_mls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 186192 276750 ) ;
COMPONENTS 4 ;
    - u_slice0 mls_slice + FIXED ( 6048 10752 ) N ;
    - u_slice1 mls_slice + FIXED ( 6048 79872 ) N ;
    - u_slice2 mls_slice + FIXED ( 6048 158992 ) FS ;
    - u_slice3 mls_slice + FIXED ( 6048 218112 ) N ;
END COMPONENTS
END DESIGN
