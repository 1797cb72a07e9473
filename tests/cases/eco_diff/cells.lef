VERSION 5.8 ;
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_L
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END AND2x2_ASAP7_75t_L
MACRO DFFHQNx1_ASAP7_75t_L
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHQNx1_ASAP7_75t_L
END LIBRARY
