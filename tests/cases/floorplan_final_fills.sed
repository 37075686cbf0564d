# Add a FILLS section whose second shape has one corner only
/^END GROUPS$/a\
FILLS 2 ;\
    - LAYER Metal1 RECT ( 1000 1000 ) ( 2000 2000 ) ;\
    - LAYER Metal2 RECT ( 1000 1000 ) ;\
END FILLS
