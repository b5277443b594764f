run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC,area (um2)
r02_first_placement,detailed placement,-0.252,-64.6,0.010,0.10,not routed,26424
