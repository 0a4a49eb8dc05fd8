# AHB input budget 0.2 ns over the specification's, so that the hclk port rows fail
s/^set ahb_max 8\.3$/set ahb_max 8.5/
