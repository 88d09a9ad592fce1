# Bad input for scripts/merge_gds.py: the partition's abstract 10 um narrower than its layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tns_part
  FOREIGN tns_part 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150.38 BY 239.49 ;
END tns_part

END LIBRARY
