COMPONENTS 1 ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
