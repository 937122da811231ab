# Views of the targets check's cases
VERSION 5.8 ;
MACRO WIDE_ASAP7_75t_L
  CLASS CORE ;
  SIZE 2.7 BY 0.27 ;
END WIDE_ASAP7_75t_L
MACRO WIDE_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 2.7 BY 0.27 ;
END WIDE_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO DECAPx10_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 2.7 BY 0.27 ;
END DECAPx10_ASAP7_75t_SL
MACRO partition_case
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
END partition_case
END LIBRARY
