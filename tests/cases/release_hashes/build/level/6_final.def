VERSION 5.8 ;
DESIGN level ;
END DESIGN
