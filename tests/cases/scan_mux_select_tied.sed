# Tie the select of the supply-loss flag's scan mux low, which cuts its chain
/sg13g2_mux2_1 .*(\.A0(eco_supply_lost_next)/,/;/ s/\.S([^)]*)/.S(1'b0)/
