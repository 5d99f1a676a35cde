# POWER
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps of the same net. The chip's straps are
# taken as horizontal, each net every 200 um, VDD centred 50 um and VSS 150 um above a multiple of 200 um from the
# block's lower edge. The two lists below are written by scripts/power_sources.py from the die width and the strap
# extent, and must be written again when the outline changes.
[power]
sources.VDD = [
  ["TopMetal1", 65.52, 50.0], ["TopMetal1", 65.52, 250.0], ["TopMetal1", 65.52, 450.0], ["TopMetal1", 65.52, 650.0], ["TopMetal1", 65.52, 850.0],
  ["TopMetal1", 65.52, 1050.0], ["TopMetal1", 65.52, 1250.0], ["TopMetal1", 65.52, 1450.0], ["TopMetal1", 65.52, 1650.0], ["TopMetal1", 65.52, 1850.0],
  ["TopMetal1", 166.32, 50.0], ["TopMetal1", 166.32, 250.0], ["TopMetal1", 166.32, 450.0], ["TopMetal1", 166.32, 650.0], ["TopMetal1", 166.32, 850.0],
  ["TopMetal1", 166.32, 1050.0], ["TopMetal1", 166.32, 1250.0], ["TopMetal1", 166.32, 1450.0], ["TopMetal1", 166.32, 1650.0], ["TopMetal1", 166.32, 1850.0],
  ["TopMetal1", 267.12, 50.0], ["TopMetal1", 267.12, 250.0], ["TopMetal1", 267.12, 450.0], ["TopMetal1", 267.12, 650.0], ["TopMetal1", 267.12, 850.0],
  ["TopMetal1", 267.12, 1050.0], ["TopMetal1", 267.12, 1250.0], ["TopMetal1", 267.12, 1450.0], ["TopMetal1", 267.12, 1650.0], ["TopMetal1", 267.12, 1850.0],
  ["TopMetal1", 367.92, 50.0], ["TopMetal1", 367.92, 250.0], ["TopMetal1", 367.92, 450.0], ["TopMetal1", 367.92, 650.0], ["TopMetal1", 367.92, 850.0],
  ["TopMetal1", 367.92, 1050.0], ["TopMetal1", 367.92, 1250.0], ["TopMetal1", 367.92, 1450.0], ["TopMetal1", 367.92, 1650.0], ["TopMetal1", 367.92, 1850.0],
  ["TopMetal1", 468.72, 50.0], ["TopMetal1", 468.72, 250.0], ["TopMetal1", 468.72, 450.0], ["TopMetal1", 468.72, 650.0], ["TopMetal1", 468.72, 850.0],
  ["TopMetal1", 468.72, 1050.0], ["TopMetal1", 468.72, 1250.0], ["TopMetal1", 468.72, 1450.0], ["TopMetal1", 468.72, 1650.0], ["TopMetal1", 468.72, 1850.0],
  ["TopMetal1", 569.52, 50.0], ["TopMetal1", 569.52, 250.0], ["TopMetal1", 569.52, 450.0], ["TopMetal1", 569.52, 650.0], ["TopMetal1", 569.52, 850.0],
  ["TopMetal1", 569.52, 1050.0], ["TopMetal1", 569.52, 1250.0], ["TopMetal1", 569.52, 1450.0], ["TopMetal1", 569.52, 1650.0], ["TopMetal1", 569.52, 1850.0],
  ["TopMetal1", 670.32, 50.0], ["TopMetal1", 670.32, 250.0], ["TopMetal1", 670.32, 450.0], ["TopMetal1", 670.32, 650.0], ["TopMetal1", 670.32, 850.0],
  ["TopMetal1", 670.32, 1050.0], ["TopMetal1", 670.32, 1250.0], ["TopMetal1", 670.32, 1450.0], ["TopMetal1", 670.32, 1650.0], ["TopMetal1", 670.32, 1850.0],
  ["TopMetal1", 771.12, 50.0], ["TopMetal1", 771.12, 250.0], ["TopMetal1", 771.12, 450.0], ["TopMetal1", 771.12, 650.0], ["TopMetal1", 771.12, 850.0],
  ["TopMetal1", 771.12, 1050.0], ["TopMetal1", 771.12, 1250.0], ["TopMetal1", 771.12, 1450.0], ["TopMetal1", 771.12, 1650.0], ["TopMetal1", 771.12, 1850.0],
  ["TopMetal1", 871.92, 50.0], ["TopMetal1", 871.92, 250.0], ["TopMetal1", 871.92, 450.0], ["TopMetal1", 871.92, 650.0], ["TopMetal1", 871.92, 850.0],
  ["TopMetal1", 871.92, 1050.0], ["TopMetal1", 871.92, 1250.0], ["TopMetal1", 871.92, 1450.0], ["TopMetal1", 871.92, 1650.0], ["TopMetal1", 871.92, 1850.0],
  ["TopMetal1", 972.72, 50.0], ["TopMetal1", 972.72, 250.0], ["TopMetal1", 972.72, 450.0], ["TopMetal1", 972.72, 650.0], ["TopMetal1", 972.72, 850.0],
  ["TopMetal1", 972.72, 1050.0], ["TopMetal1", 972.72, 1250.0], ["TopMetal1", 972.72, 1450.0], ["TopMetal1", 972.72, 1650.0], ["TopMetal1", 972.72, 1850.0],
  ["TopMetal1", 1073.52, 50.0], ["TopMetal1", 1073.52, 250.0], ["TopMetal1", 1073.52, 450.0], ["TopMetal1", 1073.52, 650.0], ["TopMetal1", 1073.52, 850.0],
  ["TopMetal1", 1073.52, 1050.0], ["TopMetal1", 1073.52, 1250.0], ["TopMetal1", 1073.52, 1450.0], ["TopMetal1", 1073.52, 1650.0], ["TopMetal1", 1073.52, 1850.0],
  ["TopMetal1", 1174.32, 50.0], ["TopMetal1", 1174.32, 250.0], ["TopMetal1", 1174.32, 450.0], ["TopMetal1", 1174.32, 650.0], ["TopMetal1", 1174.32, 850.0],
  ["TopMetal1", 1174.32, 1050.0], ["TopMetal1", 1174.32, 1250.0], ["TopMetal1", 1174.32, 1450.0], ["TopMetal1", 1174.32, 1650.0], ["TopMetal1", 1174.32, 1850.0],
  ["TopMetal1", 1275.12, 50.0], ["TopMetal1", 1275.12, 250.0], ["TopMetal1", 1275.12, 450.0], ["TopMetal1", 1275.12, 650.0], ["TopMetal1", 1275.12, 850.0],
  ["TopMetal1", 1275.12, 1050.0], ["TopMetal1", 1275.12, 1250.0], ["TopMetal1", 1275.12, 1450.0], ["TopMetal1", 1275.12, 1650.0], ["TopMetal1", 1275.12, 1850.0],
  ["TopMetal1", 1375.92, 50.0], ["TopMetal1", 1375.92, 250.0], ["TopMetal1", 1375.92, 450.0], ["TopMetal1", 1375.92, 650.0], ["TopMetal1", 1375.92, 850.0],
  ["TopMetal1", 1375.92, 1050.0], ["TopMetal1", 1375.92, 1250.0], ["TopMetal1", 1375.92, 1450.0], ["TopMetal1", 1375.92, 1650.0], ["TopMetal1", 1375.92, 1850.0],
  ["TopMetal1", 1476.72, 50.0], ["TopMetal1", 1476.72, 250.0], ["TopMetal1", 1476.72, 450.0], ["TopMetal1", 1476.72, 650.0], ["TopMetal1", 1476.72, 850.0],
  ["TopMetal1", 1476.72, 1050.0], ["TopMetal1", 1476.72, 1250.0], ["TopMetal1", 1476.72, 1450.0], ["TopMetal1", 1476.72, 1650.0], ["TopMetal1", 1476.72, 1850.0],
  ["TopMetal1", 1577.52, 50.0], ["TopMetal1", 1577.52, 250.0], ["TopMetal1", 1577.52, 450.0], ["TopMetal1", 1577.52, 650.0], ["TopMetal1", 1577.52, 850.0],
  ["TopMetal1", 1577.52, 1050.0], ["TopMetal1", 1577.52, 1250.0], ["TopMetal1", 1577.52, 1450.0], ["TopMetal1", 1577.52, 1650.0], ["TopMetal1", 1577.52, 1850.0],
  ["TopMetal1", 1678.32, 50.0], ["TopMetal1", 1678.32, 250.0], ["TopMetal1", 1678.32, 450.0], ["TopMetal1", 1678.32, 650.0], ["TopMetal1", 1678.32, 850.0],
  ["TopMetal1", 1678.32, 1050.0], ["TopMetal1", 1678.32, 1250.0], ["TopMetal1", 1678.32, 1450.0], ["TopMetal1", 1678.32, 1650.0], ["TopMetal1", 1678.32, 1850.0],
  ["TopMetal1", 1779.12, 50.0], ["TopMetal1", 1779.12, 250.0], ["TopMetal1", 1779.12, 450.0], ["TopMetal1", 1779.12, 650.0], ["TopMetal1", 1779.12, 850.0],
  ["TopMetal1", 1779.12, 1050.0], ["TopMetal1", 1779.12, 1250.0], ["TopMetal1", 1779.12, 1450.0], ["TopMetal1", 1779.12, 1650.0], ["TopMetal1", 1779.12, 1850.0],
  ["TopMetal1", 1879.92, 50.0], ["TopMetal1", 1879.92, 250.0], ["TopMetal1", 1879.92, 450.0], ["TopMetal1", 1879.92, 650.0], ["TopMetal1", 1879.92, 850.0],
  ["TopMetal1", 1879.92, 1050.0], ["TopMetal1", 1879.92, 1250.0], ["TopMetal1", 1879.92, 1450.0], ["TopMetal1", 1879.92, 1650.0], ["TopMetal1", 1879.92, 1850.0],
  ["TopMetal1", 1980.72, 50.0], ["TopMetal1", 1980.72, 250.0], ["TopMetal1", 1980.72, 450.0], ["TopMetal1", 1980.72, 650.0], ["TopMetal1", 1980.72, 850.0],
  ["TopMetal1", 1980.72, 1050.0], ["TopMetal1", 1980.72, 1250.0], ["TopMetal1", 1980.72, 1450.0], ["TopMetal1", 1980.72, 1650.0], ["TopMetal1", 1980.72, 1850.0],
  ["TopMetal1", 2081.52, 50.0], ["TopMetal1", 2081.52, 250.0], ["TopMetal1", 2081.52, 450.0], ["TopMetal1", 2081.52, 650.0], ["TopMetal1", 2081.52, 850.0],
  ["TopMetal1", 2081.52, 1050.0], ["TopMetal1", 2081.52, 1250.0], ["TopMetal1", 2081.52, 1450.0], ["TopMetal1", 2081.52, 1650.0], ["TopMetal1", 2081.52, 1850.0],
  ["TopMetal1", 2182.32, 50.0], ["TopMetal1", 2182.32, 250.0], ["TopMetal1", 2182.32, 450.0], ["TopMetal1", 2182.32, 650.0], ["TopMetal1", 2182.32, 850.0],
  ["TopMetal1", 2182.32, 1050.0], ["TopMetal1", 2182.32, 1250.0], ["TopMetal1", 2182.32, 1450.0], ["TopMetal1", 2182.32, 1650.0], ["TopMetal1", 2182.32, 1850.0],
  ["TopMetal1", 2283.12, 50.0], ["TopMetal1", 2283.12, 250.0], ["TopMetal1", 2283.12, 450.0], ["TopMetal1", 2283.12, 650.0], ["TopMetal1", 2283.12, 850.0],
  ["TopMetal1", 2283.12, 1050.0], ["TopMetal1", 2283.12, 1250.0], ["TopMetal1", 2283.12, 1450.0], ["TopMetal1", 2283.12, 1650.0], ["TopMetal1", 2283.12, 1850.0],
  ["TopMetal1", 2383.92, 50.0], ["TopMetal1", 2383.92, 250.0], ["TopMetal1", 2383.92, 450.0], ["TopMetal1", 2383.92, 650.0], ["TopMetal1", 2383.92, 850.0],
  ["TopMetal1", 2383.92, 1050.0], ["TopMetal1", 2383.92, 1250.0], ["TopMetal1", 2383.92, 1450.0], ["TopMetal1", 2383.92, 1650.0], ["TopMetal1", 2383.92, 1850.0],
  ["TopMetal1", 2484.72, 50.0], ["TopMetal1", 2484.72, 250.0], ["TopMetal1", 2484.72, 450.0], ["TopMetal1", 2484.72, 650.0], ["TopMetal1", 2484.72, 850.0],
  ["TopMetal1", 2484.72, 1050.0], ["TopMetal1", 2484.72, 1250.0], ["TopMetal1", 2484.72, 1450.0], ["TopMetal1", 2484.72, 1650.0], ["TopMetal1", 2484.72, 1850.0],
  ["TopMetal1", 2585.52, 50.0], ["TopMetal1", 2585.52, 250.0], ["TopMetal1", 2585.52, 450.0], ["TopMetal1", 2585.52, 650.0], ["TopMetal1", 2585.52, 850.0],
  ["TopMetal1", 2585.52, 1050.0], ["TopMetal1", 2585.52, 1250.0], ["TopMetal1", 2585.52, 1450.0], ["TopMetal1", 2585.52, 1650.0], ["TopMetal1", 2585.52, 1850.0],
  ["TopMetal1", 2686.32, 50.0], ["TopMetal1", 2686.32, 250.0], ["TopMetal1", 2686.32, 450.0], ["TopMetal1", 2686.32, 650.0], ["TopMetal1", 2686.32, 850.0],
  ["TopMetal1", 2686.32, 1050.0], ["TopMetal1", 2686.32, 1250.0], ["TopMetal1", 2686.32, 1450.0], ["TopMetal1", 2686.32, 1650.0], ["TopMetal1", 2686.32, 1850.0],
  ["TopMetal1", 2787.12, 50.0], ["TopMetal1", 2787.12, 250.0], ["TopMetal1", 2787.12, 450.0], ["TopMetal1", 2787.12, 650.0], ["TopMetal1", 2787.12, 850.0],
  ["TopMetal1", 2787.12, 1050.0], ["TopMetal1", 2787.12, 1250.0], ["TopMetal1", 2787.12, 1450.0], ["TopMetal1", 2787.12, 1650.0], ["TopMetal1", 2787.12, 1850.0],
  ["TopMetal1", 2887.92, 50.0], ["TopMetal1", 2887.92, 250.0], ["TopMetal1", 2887.92, 450.0], ["TopMetal1", 2887.92, 650.0], ["TopMetal1", 2887.92, 850.0],
  ["TopMetal1", 2887.92, 1050.0], ["TopMetal1", 2887.92, 1250.0], ["TopMetal1", 2887.92, 1450.0], ["TopMetal1", 2887.92, 1650.0], ["TopMetal1", 2887.92, 1850.0],
  ["TopMetal1", 2988.72, 50.0], ["TopMetal1", 2988.72, 250.0], ["TopMetal1", 2988.72, 450.0], ["TopMetal1", 2988.72, 650.0], ["TopMetal1", 2988.72, 850.0],
  ["TopMetal1", 2988.72, 1050.0], ["TopMetal1", 2988.72, 1250.0], ["TopMetal1", 2988.72, 1450.0], ["TopMetal1", 2988.72, 1650.0], ["TopMetal1", 2988.72, 1850.0],
]
sources.VSS = [
  ["TopMetal1", 115.92, 150.0], ["TopMetal1", 115.92, 350.0], ["TopMetal1", 115.92, 550.0], ["TopMetal1", 115.92, 750.0], ["TopMetal1", 115.92, 950.0],
  ["TopMetal1", 115.92, 1150.0], ["TopMetal1", 115.92, 1350.0], ["TopMetal1", 115.92, 1550.0], ["TopMetal1", 115.92, 1750.0], ["TopMetal1", 216.72, 150.0],
  ["TopMetal1", 216.72, 350.0], ["TopMetal1", 216.72, 550.0], ["TopMetal1", 216.72, 750.0], ["TopMetal1", 216.72, 950.0], ["TopMetal1", 216.72, 1150.0],
  ["TopMetal1", 216.72, 1350.0], ["TopMetal1", 216.72, 1550.0], ["TopMetal1", 216.72, 1750.0], ["TopMetal1", 317.52, 150.0], ["TopMetal1", 317.52, 350.0],
  ["TopMetal1", 317.52, 550.0], ["TopMetal1", 317.52, 750.0], ["TopMetal1", 317.52, 950.0], ["TopMetal1", 317.52, 1150.0], ["TopMetal1", 317.52, 1350.0],
  ["TopMetal1", 317.52, 1550.0], ["TopMetal1", 317.52, 1750.0], ["TopMetal1", 418.32, 150.0], ["TopMetal1", 418.32, 350.0], ["TopMetal1", 418.32, 550.0],
  ["TopMetal1", 418.32, 750.0], ["TopMetal1", 418.32, 950.0], ["TopMetal1", 418.32, 1150.0], ["TopMetal1", 418.32, 1350.0], ["TopMetal1", 418.32, 1550.0],
  ["TopMetal1", 418.32, 1750.0], ["TopMetal1", 519.12, 150.0], ["TopMetal1", 519.12, 350.0], ["TopMetal1", 519.12, 550.0], ["TopMetal1", 519.12, 750.0],
  ["TopMetal1", 519.12, 950.0], ["TopMetal1", 519.12, 1150.0], ["TopMetal1", 519.12, 1350.0], ["TopMetal1", 519.12, 1550.0], ["TopMetal1", 519.12, 1750.0],
  ["TopMetal1", 619.92, 150.0], ["TopMetal1", 619.92, 350.0], ["TopMetal1", 619.92, 550.0], ["TopMetal1", 619.92, 750.0], ["TopMetal1", 619.92, 950.0],
  ["TopMetal1", 619.92, 1150.0], ["TopMetal1", 619.92, 1350.0], ["TopMetal1", 619.92, 1550.0], ["TopMetal1", 619.92, 1750.0], ["TopMetal1", 720.72, 150.0],
  ["TopMetal1", 720.72, 350.0], ["TopMetal1", 720.72, 550.0], ["TopMetal1", 720.72, 750.0], ["TopMetal1", 720.72, 950.0], ["TopMetal1", 720.72, 1150.0],
  ["TopMetal1", 720.72, 1350.0], ["TopMetal1", 720.72, 1550.0], ["TopMetal1", 720.72, 1750.0], ["TopMetal1", 821.52, 150.0], ["TopMetal1", 821.52, 350.0],
  ["TopMetal1", 821.52, 550.0], ["TopMetal1", 821.52, 750.0], ["TopMetal1", 821.52, 950.0], ["TopMetal1", 821.52, 1150.0], ["TopMetal1", 821.52, 1350.0],
  ["TopMetal1", 821.52, 1550.0], ["TopMetal1", 821.52, 1750.0], ["TopMetal1", 922.32, 150.0], ["TopMetal1", 922.32, 350.0], ["TopMetal1", 922.32, 550.0],
  ["TopMetal1", 922.32, 750.0], ["TopMetal1", 922.32, 950.0], ["TopMetal1", 922.32, 1150.0], ["TopMetal1", 922.32, 1350.0], ["TopMetal1", 922.32, 1550.0],
  ["TopMetal1", 922.32, 1750.0], ["TopMetal1", 1023.12, 150.0], ["TopMetal1", 1023.12, 350.0], ["TopMetal1", 1023.12, 550.0], ["TopMetal1", 1023.12, 750.0],
  ["TopMetal1", 1023.12, 950.0], ["TopMetal1", 1023.12, 1150.0], ["TopMetal1", 1023.12, 1350.0], ["TopMetal1", 1023.12, 1550.0], ["TopMetal1", 1023.12, 1750.0],
  ["TopMetal1", 1123.92, 150.0], ["TopMetal1", 1123.92, 350.0], ["TopMetal1", 1123.92, 550.0], ["TopMetal1", 1123.92, 750.0], ["TopMetal1", 1123.92, 950.0],
  ["TopMetal1", 1123.92, 1150.0], ["TopMetal1", 1123.92, 1350.0], ["TopMetal1", 1123.92, 1550.0], ["TopMetal1", 1123.92, 1750.0], ["TopMetal1", 1224.72, 150.0],
  ["TopMetal1", 1224.72, 350.0], ["TopMetal1", 1224.72, 550.0], ["TopMetal1", 1224.72, 750.0], ["TopMetal1", 1224.72, 950.0], ["TopMetal1", 1224.72, 1150.0],
  ["TopMetal1", 1224.72, 1350.0], ["TopMetal1", 1224.72, 1550.0], ["TopMetal1", 1224.72, 1750.0], ["TopMetal1", 1325.52, 150.0], ["TopMetal1", 1325.52, 350.0],
  ["TopMetal1", 1325.52, 550.0], ["TopMetal1", 1325.52, 750.0], ["TopMetal1", 1325.52, 950.0], ["TopMetal1", 1325.52, 1150.0], ["TopMetal1", 1325.52, 1350.0],
  ["TopMetal1", 1325.52, 1550.0], ["TopMetal1", 1325.52, 1750.0], ["TopMetal1", 1426.32, 150.0], ["TopMetal1", 1426.32, 350.0], ["TopMetal1", 1426.32, 550.0],
  ["TopMetal1", 1426.32, 750.0], ["TopMetal1", 1426.32, 950.0], ["TopMetal1", 1426.32, 1150.0], ["TopMetal1", 1426.32, 1350.0], ["TopMetal1", 1426.32, 1550.0],
  ["TopMetal1", 1426.32, 1750.0], ["TopMetal1", 1527.12, 150.0], ["TopMetal1", 1527.12, 350.0], ["TopMetal1", 1527.12, 550.0], ["TopMetal1", 1527.12, 750.0],
  ["TopMetal1", 1527.12, 950.0], ["TopMetal1", 1527.12, 1150.0], ["TopMetal1", 1527.12, 1350.0], ["TopMetal1", 1527.12, 1550.0], ["TopMetal1", 1527.12, 1750.0],
  ["TopMetal1", 1627.92, 150.0], ["TopMetal1", 1627.92, 350.0], ["TopMetal1", 1627.92, 550.0], ["TopMetal1", 1627.92, 750.0], ["TopMetal1", 1627.92, 950.0],
  ["TopMetal1", 1627.92, 1150.0], ["TopMetal1", 1627.92, 1350.0], ["TopMetal1", 1627.92, 1550.0], ["TopMetal1", 1627.92, 1750.0], ["TopMetal1", 1728.72, 150.0],
  ["TopMetal1", 1728.72, 350.0], ["TopMetal1", 1728.72, 550.0], ["TopMetal1", 1728.72, 750.0], ["TopMetal1", 1728.72, 950.0], ["TopMetal1", 1728.72, 1150.0],
  ["TopMetal1", 1728.72, 1350.0], ["TopMetal1", 1728.72, 1550.0], ["TopMetal1", 1728.72, 1750.0], ["TopMetal1", 1829.52, 150.0], ["TopMetal1", 1829.52, 350.0],
  ["TopMetal1", 1829.52, 550.0], ["TopMetal1", 1829.52, 750.0], ["TopMetal1", 1829.52, 950.0], ["TopMetal1", 1829.52, 1150.0], ["TopMetal1", 1829.52, 1350.0],
  ["TopMetal1", 1829.52, 1550.0], ["TopMetal1", 1829.52, 1750.0], ["TopMetal1", 1930.32, 150.0], ["TopMetal1", 1930.32, 350.0], ["TopMetal1", 1930.32, 550.0],
  ["TopMetal1", 1930.32, 750.0], ["TopMetal1", 1930.32, 950.0], ["TopMetal1", 1930.32, 1150.0], ["TopMetal1", 1930.32, 1350.0], ["TopMetal1", 1930.32, 1550.0],
  ["TopMetal1", 1930.32, 1750.0], ["TopMetal1", 2031.12, 150.0], ["TopMetal1", 2031.12, 350.0], ["TopMetal1", 2031.12, 550.0], ["TopMetal1", 2031.12, 750.0],
  ["TopMetal1", 2031.12, 950.0], ["TopMetal1", 2031.12, 1150.0], ["TopMetal1", 2031.12, 1350.0], ["TopMetal1", 2031.12, 1550.0], ["TopMetal1", 2031.12, 1750.0],
  ["TopMetal1", 2131.92, 150.0], ["TopMetal1", 2131.92, 350.0], ["TopMetal1", 2131.92, 550.0], ["TopMetal1", 2131.92, 750.0], ["TopMetal1", 2131.92, 950.0],
  ["TopMetal1", 2131.92, 1150.0], ["TopMetal1", 2131.92, 1350.0], ["TopMetal1", 2131.92, 1550.0], ["TopMetal1", 2131.92, 1750.0], ["TopMetal1", 2232.72, 150.0],
  ["TopMetal1", 2232.72, 350.0], ["TopMetal1", 2232.72, 550.0], ["TopMetal1", 2232.72, 750.0], ["TopMetal1", 2232.72, 950.0], ["TopMetal1", 2232.72, 1150.0],
  ["TopMetal1", 2232.72, 1350.0], ["TopMetal1", 2232.72, 1550.0], ["TopMetal1", 2232.72, 1750.0], ["TopMetal1", 2333.52, 150.0], ["TopMetal1", 2333.52, 350.0],
  ["TopMetal1", 2333.52, 550.0], ["TopMetal1", 2333.52, 750.0], ["TopMetal1", 2333.52, 950.0], ["TopMetal1", 2333.52, 1150.0], ["TopMetal1", 2333.52, 1350.0],
  ["TopMetal1", 2333.52, 1550.0], ["TopMetal1", 2333.52, 1750.0], ["TopMetal1", 2434.32, 150.0], ["TopMetal1", 2434.32, 350.0], ["TopMetal1", 2434.32, 550.0],
  ["TopMetal1", 2434.32, 750.0], ["TopMetal1", 2434.32, 950.0], ["TopMetal1", 2434.32, 1150.0], ["TopMetal1", 2434.32, 1350.0], ["TopMetal1", 2434.32, 1550.0],
  ["TopMetal1", 2434.32, 1750.0], ["TopMetal1", 2535.12, 150.0], ["TopMetal1", 2535.12, 350.0], ["TopMetal1", 2535.12, 550.0], ["TopMetal1", 2535.12, 750.0],
  ["TopMetal1", 2535.12, 950.0], ["TopMetal1", 2535.12, 1150.0], ["TopMetal1", 2535.12, 1350.0], ["TopMetal1", 2535.12, 1550.0], ["TopMetal1", 2535.12, 1750.0],
  ["TopMetal1", 2635.92, 150.0], ["TopMetal1", 2635.92, 350.0], ["TopMetal1", 2635.92, 550.0], ["TopMetal1", 2635.92, 750.0], ["TopMetal1", 2635.92, 950.0],
  ["TopMetal1", 2635.92, 1150.0], ["TopMetal1", 2635.92, 1350.0], ["TopMetal1", 2635.92, 1550.0], ["TopMetal1", 2635.92, 1750.0], ["TopMetal1", 2736.72, 150.0],
  ["TopMetal1", 2736.72, 350.0], ["TopMetal1", 2736.72, 550.0], ["TopMetal1", 2736.72, 750.0], ["TopMetal1", 2736.72, 950.0], ["TopMetal1", 2736.72, 1150.0],
  ["TopMetal1", 2736.72, 1350.0], ["TopMetal1", 2736.72, 1550.0], ["TopMetal1", 2736.72, 1750.0], ["TopMetal1", 2837.52, 150.0], ["TopMetal1", 2837.52, 350.0],
  ["TopMetal1", 2837.52, 550.0], ["TopMetal1", 2837.52, 750.0], ["TopMetal1", 2837.52, 950.0], ["TopMetal1", 2837.52, 1150.0], ["TopMetal1", 2837.52, 1350.0],
  ["TopMetal1", 2837.52, 1550.0], ["TopMetal1", 2837.52, 1750.0], ["TopMetal1", 2938.32, 150.0], ["TopMetal1", 2938.32, 350.0], ["TopMetal1", 2938.32, 550.0],
  ["TopMetal1", 2938.32, 750.0], ["TopMetal1", 2938.32, 950.0], ["TopMetal1", 2938.32, 1150.0], ["TopMetal1", 2938.32, 1350.0], ["TopMetal1", 2938.32, 1550.0],
  ["TopMetal1", 2938.32, 1750.0],
]
