# Functional mode
set sdc_mode func
source constraints/pianette_rxfe.sdc
