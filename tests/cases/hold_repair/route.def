COMPONENTS 6 ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold3 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold4 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold5 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold6 HB1xp67_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
