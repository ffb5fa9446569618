# a 100 um square obstruction on TopMetal2 at the die's origin
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  0 0 100 100 ;
