# Scan shift mode
set sdc_mode shift
source constraints/pianette_rxfe.sdc
