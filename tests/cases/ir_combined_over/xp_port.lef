VERSION 5.8 ;
MACRO xp_port
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END xp_port
END LIBRARY
