VERSION 5.8 ;
MACRO sfd_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 178.956 BY 44.55 ;
END sfd_lane
END LIBRARY
