/^    LAYER M5 ;$/a\     RECT  128 0 128.06 0.2 ;
