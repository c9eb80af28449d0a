run,window,column,row,x0_um,y0_um,x1_um,y1_um
whole,0,8,8,76.93,76.42,87.84,87.20
whole,1,8,7,76.93,66.82,87.84,77.60
whole,2,13,19,125.38,182.34,136.29,193.06
whole,3,25,9,241.58,86.02,252.92,96.86
whole,4,15,8,144.38,76.42,155.72,87.26
whole,5,15,9,144.38,86.02,155.72,96.86
whole,6,13,8,125.38,76.42,136.29,87.26
whole,7,13,17,125.44,163.07,136.29,173.86
whole,8,20,6,193.22,56.91,204.13,68.00
whole,9,15,16,144.38,153.41,155.72,164.26
whole,10,14,5,135.10,47.55,145.95,58.34
whole,11,20,5,193.22,47.55,204.06,58.27
whole,12,9,10,86.59,95.68,97.44,106.46
whole,13,15,17,144.38,163.07,155.72,173.86
whole,14,14,9,135.04,86.02,145.95,96.86
whole,15,21,16,203.01,153.41,213.79,164.26
whole,16,13,18,125.44,172.67,136.29,183.52
whole,17,27,19,261.06,182.34,271.90,193.06
whole,18,26,7,251.29,66.88,262.63,77.60
whole,19,27,7,261.06,66.82,271.84,77.54
whole,20,20,3,193.28,28.29,204.06,39.14
whole,21,13,10,125.38,95.68,136.29,106.46
whole,22,14,19,135.04,182.34,145.95,193.12
whole,23,19,16,183.49,153.41,194.40,164.26
whole,24,19,19,183.49,182.34,194.40,193.12
whole,25,25,16,241.58,153.41,252.92,164.19
whole,26,21,17,203.01,163.07,213.73,173.79
whole,27,14,4,135.04,37.89,145.89,48.74
whole,28,8,5,76.93,47.55,87.58,58.34
whole,29,25,11,241.58,105.28,252.92,116.13
whole,30,14,7,135.04,66.82,145.95,77.60
whole,31,21,8,202.94,76.42,213.79,87.26
whole,32,14,10,135.04,95.68,145.82,106.46
whole,33,9,16,86.59,153.41,97.50,164.26
whole,34,13,9,125.38,86.02,136.29,96.80
whole,35,9,9,86.59,86.02,97.44,96.86
whole,36,9,17,86.59,163.07,97.18,173.73
whole,37,14,16,135.04,153.41,145.95,164.26
whole,38,14,18,135.04,172.67,145.95,183.52
whole,39,11,2,105.98,18.62,116.77,29.47
whole,40,26,6,251.29,56.91,262.63,68.00
whole,41,22,9,212.61,86.02,223.20,96.86
whole,42,20,17,193.22,163.07,204.06,173.86
whole,43,13,2,125.38,18.62,136.29,29.47
whole,44,20,12,193.22,115.07,204.06,125.28
whole,45,26,10,251.29,95.74,262.63,106.46
whole,46,12,2,115.71,18.62,126.50,29.47
whole,47,20,2,193.28,18.62,203.17,29.41
whole,48,15,5,144.38,47.55,155.72,58.34
whole,49,14,2,135.10,18.62,145.76,29.47
whole,50,8,18,77.25,172.67,87.78,183.52
whole,51,14,1,136.32,9.79,145.76,19.81
whole,52,14,17,135.04,163.14,145.95,173.60
whole,53,1,9,9.28,86.08,20.00,96.67
whole,54,17,2,164.29,18.62,174.18,29.47
whole,55,4,10,38.14,95.68,48.99,106.46
whole,56,19,17,183.55,163.07,194.40,173.86
whole,57,26,14,251.29,134.14,262.63,144.93
whole,58,2,7,19.01,66.88,29.66,77.34
whole,59,9,13,86.59,124.54,97.44,135.39
whole,60,27,17,261.06,163.07,271.90,173.86
whole,61,26,5,251.29,47.55,262.63,58.27
whole,62,21,15,202.94,143.81,213.79,154.66
whole,63,15,14,144.38,134.14,155.72,144.99
whole,64,21,14,202.88,134.14,213.79,144.93
whole,65,4,3,38.46,28.42,48.74,39.01
whole,66,28,17,270.72,163.07,281.06,173.86
whole,67,5,16,47.94,153.41,58.72,164.26
whole,68,15,13,144.38,124.74,155.72,135.39
whole,69,4,8,38.14,76.48,48.93,87.26
whole,70,20,11,193.22,105.28,204.06,116.06
whole,71,26,9,251.29,86.02,262.63,96.80
whole,72,2,13,18.75,124.54,29.66,135.33
whole,73,5,8,47.87,76.42,58.72,87.26
whole,74,21,5,202.88,47.55,213.79,58.34
whole,75,20,22,193.34,211.20,204.13,221.92
whole,76,20,24,193.34,230.66,202.02,241.25
whole,77,8,14,76.93,134.14,87.84,144.86
whole,78,1,10,9.28,95.74,20.00,106.40
whole,79,14,20,135.10,191.94,145.95,202.59
whole,80,21,10,203.01,95.68,213.79,106.46
whole,81,9,19,86.59,182.34,97.44,193.12
whole,82,2,5,19.01,47.74,29.22,58.34
whole,83,12,1,116.29,9.09,126.18,19.81
whole,84,27,15,261.06,143.81,271.90,154.59
whole,85,8,21,77.18,201.73,87.78,211.62
whole,86,1,16,9.28,153.41,19.55,164.06
whole,87,23,1,223.17,9.34,233.12,19.81
whole,88,5,6,47.87,56.91,58.72,68.00
whole,89,20,21,193.22,201.60,204.13,212.38
whole,90,14,21,135.10,201.54,145.95,212.32
whole,91,24,1,232.51,9.34,242.12,19.81
whole,92,7,14,67.33,134.14,78.11,144.99
whole,93,9,2,86.78,18.82,97.25,29.47
whole,94,2,9,18.82,86.34,29.60,96.67
whole,95,14,24,135.04,230.46,145.95,240.93
whole,96,5,3,48.00,28.42,58.52,39.14
whole,97,21,1,202.88,9.22,213.15,19.81
whole,98,3,3,28.80,28.29,39.14,39.01
whole,99,8,20,77.18,191.94,87.78,202.78
whole,100,11,1,106.62,9.09,116.77,19.87
whole,101,1,5,9.15,47.74,20.00,58.34
whole,102,1,8,9.28,76.48,20.00,87.14
whole,103,21,20,202.88,191.94,213.79,202.78
whole,104,19,7,183.49,66.82,194.40,77.60
whole,105,7,11,67.33,105.28,77.98,116.13
whole,106,10,8,96.32,76.42,107.17,87.26
whole,107,7,5,67.26,47.55,78.11,58.34
whole,108,0,7,1.09,67.33,9.63,77.54
whole,109,28,16,270.72,153.41,281.63,164.26
whole,110,6,8,57.54,76.42,68.45,87.26
whole,111,9,21,86.66,201.73,95.84,211.68
whole,112,5,21,48.32,201.79,58.66,211.30
whole,113,2,3,19.01,28.48,28.83,38.82
whole,114,27,3,261.18,29.38,271.90,38.69
whole,115,13,15,125.44,143.81,136.29,154.66
whole,116,13,14,125.44,134.14,136.29,144.99
whole,117,9,1,86.78,10.62,96.42,19.87
whole,118,1,11,9.28,105.47,19.94,116.13
whole,119,21,21,202.88,201.60,213.79,212.32
whole,120,5,2,49.15,18.82,58.52,29.41
whole,121,0,4,1.28,37.95,9.31,47.78
whole,122,8,1,78.49,11.71,86.82,19.87
whole,123,19,15,183.49,143.81,194.40,154.66
whole,124,15,23,144.38,220.93,155.72,231.52
whole,125,16,17,154.09,163.07,165.43,173.60
whole,126,5,4,47.87,37.89,58.72,48.74
whole,127,30,12,290.11,114.94,298.02,125.47
whole,128,0,18,2.69,172.67,9.31,183.52
whole,129,19,12,183.55,114.94,194.40,125.73
whole,130,26,22,251.29,211.39,262.63,221.79
whole,131,0,12,0.06,115.07,9.63,124.58
whole,132,0,3,1.28,29.44,9.31,37.98
whole,133,25,14,241.58,134.14,252.92,144.93
whole,134,5,23,47.87,220.93,58.52,231.58
whole,135,25,24,241.58,230.98,252.92,241.18
whole,136,0,17,2.43,163.14,9.31,172.83
whole,137,13,4,125.38,37.95,136.22,48.74
whole,138,22,11,212.61,105.28,220.90,116.13
whole,139,25,5,241.58,47.55,252.92,58.34
whole,140,18,8,173.82,76.42,184.74,87.26
whole,141,18,25,175.69,240.13,183.84,245.73
whole,142,0,19,2.30,182.34,9.44,192.99
whole,143,6,2,57.54,18.82,68.23,29.41
whole,144,10,25,96.32,240.13,105.89,244.32
whole,145,7,20,67.33,191.94,78.11,202.78
whole,146,27,25,262.09,240.13,263.72,246.82
whole,147,29,10,280.45,95.68,291.23,106.46
whole,148,12,16,115.78,153.41,126.50,163.94
whole,149,29,18,281.02,172.67,291.30,183.46
whole,150,19,0,186.49,2.53,191.52,10.08
whole,151,0,9,0.06,86.59,9.95,96.29
whole,152,12,18,115.78,172.67,126.50,183.52
whole,153,25,25,241.58,240.13,252.92,244.58
whole,154,10,3,96.64,28.42,106.72,39.07
whole,155,18,7,174.34,66.82,184.67,77.60
whole,156,29,7,281.09,66.88,291.10,77.60
whole,157,25,23,241.58,220.80,252.92,231.65
whole,158,3,11,28.54,105.28,39.33,116.13
whole,159,16,15,154.09,143.81,165.43,154.66
whole,160,23,9,222.27,86.02,231.97,96.86
whole,161,30,23,294.49,221.76,300.32,230.00
seed2,0,7,8,67.26,76.42,78.11,87.26
seed2,1,9,8,86.59,76.42,97.50,87.26
seed2,2,28,9,270.72,86.02,281.57,96.86
seed2,3,8,6,76.99,56.91,87.84,68.00
seed2,4,26,12,251.29,114.94,262.63,125.66
seed2,5,7,10,67.26,95.68,78.05,106.46
seed2,6,13,19,125.38,182.34,136.29,193.06
seed2,7,15,8,144.38,76.42,155.72,87.26
seed2,8,13,16,125.44,153.41,136.29,164.26
seed2,9,15,9,144.38,86.02,155.72,96.86
seed2,10,13,8,125.38,76.42,136.29,87.26
seed2,11,13,17,125.44,163.07,136.29,173.86
seed2,12,20,6,193.22,56.91,204.13,68.00
seed2,13,20,8,193.22,76.42,204.06,87.26
seed2,14,25,8,241.58,76.42,252.92,87.26
seed2,15,21,18,202.88,172.67,213.73,183.52
seed2,16,9,10,86.59,95.68,97.44,106.46
seed2,17,19,10,183.49,95.74,194.34,106.46
seed2,18,15,19,144.38,182.34,155.72,193.12
seed2,19,14,9,135.04,86.02,145.95,96.86
seed2,20,27,19,261.06,182.34,271.90,193.06
seed2,21,27,7,261.06,66.82,271.84,77.54
seed2,22,13,10,125.38,95.68,136.29,106.46
seed2,23,15,2,144.38,18.62,155.72,29.47
seed2,24,19,16,183.49,153.41,194.40,164.26
seed2,25,5,15,48.58,143.81,58.66,154.66
seed2,26,19,2,184.64,18.62,194.27,29.41
seed2,27,27,18,261.57,172.67,271.90,183.52
seed2,28,8,5,76.93,47.55,87.58,58.34
seed2,29,20,19,193.22,182.34,204.13,193.12
seed2,30,14,8,135.04,76.42,145.95,87.20
seed2,31,8,17,76.93,163.14,87.78,173.79
seed2,32,21,8,202.94,76.42,213.79,87.26
seed2,33,26,13,251.29,124.54,262.63,135.33
seed2,34,7,17,67.33,163.07,78.11,173.79
seed2,35,14,6,135.04,56.91,145.95,68.00
seed2,36,9,16,86.59,153.41,97.50,164.26
seed2,37,13,9,125.38,86.02,136.29,96.80
seed2,38,9,9,86.59,86.02,97.44,96.86
seed2,39,9,17,86.59,163.07,97.18,173.73
seed2,40,9,7,86.59,66.82,97.50,77.60
seed2,41,7,16,67.33,153.41,78.11,164.26
seed2,42,26,11,251.29,105.28,262.63,116.13
seed2,43,28,10,270.72,95.68,281.44,106.46
seed2,44,20,15,193.22,143.81,204.00,154.66
seed2,45,22,9,212.61,86.02,223.20,96.86
seed2,46,20,7,193.22,66.82,204.13,77.60
seed2,47,20,13,193.22,124.74,203.81,135.33
seed2,48,14,14,135.04,134.21,145.95,144.99
seed2,49,26,10,251.29,95.74,262.63,106.46
seed2,50,20,2,193.28,18.62,203.17,29.41
seed2,51,21,2,202.94,18.75,213.41,29.41
seed2,52,15,5,144.38,47.55,155.72,58.34
seed2,53,15,6,144.38,56.91,155.72,68.00
seed2,54,15,3,144.38,28.29,155.72,39.14
seed2,55,14,2,135.10,18.62,145.76,29.47
seed2,56,8,19,77.18,182.40,87.78,192.99
seed2,57,14,17,135.04,163.14,145.95,173.60
seed2,58,14,15,135.04,143.87,145.95,154.66
seed2,59,1,9,9.28,86.08,20.00,96.67
seed2,60,27,6,261.06,56.91,271.84,68.00
seed2,61,26,3,251.29,28.35,262.63,38.75
seed2,62,14,23,135.42,220.93,145.95,231.65
seed2,63,14,3,135.04,28.29,145.76,39.07
seed2,64,5,14,48.58,134.14,58.66,144.99
seed2,65,4,10,38.14,95.68,48.99,106.46
seed2,66,22,8,212.61,76.42,223.26,87.26
seed2,67,27,12,261.06,114.94,271.90,125.66
seed2,68,19,17,183.55,163.07,194.40,173.86
seed2,69,2,7,19.01,66.88,29.66,77.34
seed2,70,27,16,261.06,153.47,271.90,164.26
seed2,71,9,6,86.59,56.91,97.50,68.00
seed2,72,27,17,261.06,163.07,271.90,173.86
seed2,73,9,18,86.59,172.67,97.50,183.52
seed2,74,27,10,261.25,95.68,271.90,106.46
seed2,75,8,15,76.93,143.87,87.84,154.59
seed2,76,16,2,154.09,18.62,165.43,29.47
seed2,77,26,18,251.29,172.67,262.63,183.52
seed2,78,4,3,38.46,28.42,48.74,39.01
seed2,79,21,7,202.88,66.82,213.79,77.60
seed2,80,2,10,18.82,95.94,29.66,106.40
seed2,81,4,8,38.14,76.48,48.93,87.26
seed2,82,9,5,86.72,47.55,97.50,58.34
seed2,83,26,9,251.29,86.02,262.63,96.80
seed2,84,22,16,212.61,153.41,222.18,164.26
seed2,85,15,4,144.38,37.89,155.72,48.74
seed2,86,4,6,38.40,56.91,48.93,68.00
seed2,87,20,20,193.28,192.00,204.13,202.78
seed2,88,9,19,86.59,182.34,97.44,193.12
seed2,89,28,19,270.72,182.34,279.33,192.74
seed2,90,12,1,116.29,9.09,126.18,19.81
seed2,91,8,21,77.18,201.73,87.78,211.62
seed2,92,5,7,48.13,66.82,58.66,77.60
seed2,93,4,9,38.14,86.02,48.93,96.80
seed2,94,25,1,241.58,9.92,252.92,19.62
seed2,95,24,1,232.51,9.34,242.12,19.81
seed2,96,21,3,202.94,28.29,213.79,39.14
seed2,97,7,14,67.33,134.14,78.11,144.99
seed2,98,9,2,86.78,18.82,97.25,29.47
seed2,99,4,15,38.14,143.81,49.06,154.59
seed2,100,1,7,9.28,67.20,20.00,77.34
seed2,101,14,24,135.04,230.46,145.95,240.93
seed2,102,5,3,48.00,28.42,58.52,39.14
seed2,103,1,5,9.15,47.74,20.00,58.34
seed2,104,10,16,96.32,153.41,106.27,164.19
seed2,105,13,24,126.46,230.46,136.10,241.18
seed2,106,1,6,9.28,56.91,20.00,68.00
seed2,107,2,15,18.82,145.09,29.66,154.53
seed2,108,21,22,202.88,211.20,213.79,221.92
seed2,109,25,3,241.58,28.29,252.92,39.14
seed2,110,19,7,183.49,66.82,194.40,77.60
seed2,111,22,18,212.61,172.67,223.07,183.52
seed2,112,3,23,28.61,221.82,38.75,231.58
seed2,113,0,5,1.28,47.74,9.63,57.20
seed2,114,7,11,67.33,105.28,77.98,116.13
seed2,115,3,24,28.61,230.78,39.33,241.18
seed2,116,4,5,39.10,47.62,48.93,58.34
seed2,117,7,15,67.33,143.81,78.11,154.66
seed2,118,1,2,13.69,19.20,19.87,29.47
seed2,119,27,20,261.95,192.06,271.90,202.78
seed2,120,21,24,204.48,231.55,213.02,241.18
seed2,121,15,0,144.38,0.06,155.72,10.14
seed2,122,6,10,57.54,95.68,68.45,106.46
seed2,123,15,21,144.38,201.54,155.72,212.32
seed2,124,5,24,47.87,230.53,58.52,241.18
seed2,125,9,1,86.78,10.62,96.42,19.87
seed2,126,25,6,241.58,56.91,252.92,68.00
seed2,127,4,4,38.78,37.89,48.74,48.74
seed2,128,27,4,261.06,37.89,270.69,48.74
seed2,129,19,14,183.49,134.14,194.40,144.99
seed2,130,15,22,144.38,211.20,155.72,221.73
seed2,131,10,18,96.38,172.67,107.04,183.52
seed2,132,8,12,76.99,115.01,87.78,125.73
seed2,133,25,13,241.58,124.54,252.92,135.39
seed2,134,25,12,241.58,115.01,252.92,125.73
seed2,135,19,13,183.49,124.61,194.40,135.39
seed2,136,3,4,28.80,37.89,38.82,48.74
seed2,137,19,12,183.55,114.94,194.40,125.73
seed2,138,15,25,144.38,240.13,155.72,247.97
seed2,139,18,9,173.82,86.02,184.74,96.86
seed2,140,13,12,125.38,114.94,136.29,125.60
seed2,141,25,14,241.58,134.14,252.92,144.93
seed2,142,16,0,154.09,2.53,165.43,10.02
seed2,143,18,8,173.82,76.42,184.74,87.26
seed2,144,30,17,290.37,163.07,298.14,173.86
seed2,145,24,9,233.34,86.02,242.85,96.86
seed2,146,16,24,154.09,230.46,165.43,241.18
seed2,147,16,11,154.09,105.28,165.43,116.06
seed2,148,29,18,281.02,172.67,291.30,183.46
seed2,149,28,25,272.89,240.13,276.00,247.52
seed2,150,19,0,186.49,2.53,191.52,10.08
seed2,151,4,22,39.87,211.26,47.90,221.54
seed2,152,12,0,116.35,2.53,126.18,9.63
seed2,153,18,7,174.34,66.82,184.67,77.60
seed2,154,19,21,186.49,201.60,194.40,212.19
seed2,155,12,17,116.22,163.14,126.50,173.86
seed2,156,0,13,0.06,124.54,9.57,134.50
seed2,157,29,15,280.51,143.87,291.23,154.40
seed2,158,26,20,251.29,191.94,262.63,202.78
seed2,159,16,6,154.09,56.91,165.43,68.00
seed2,160,24,6,232.45,56.91,242.78,68.00
seed2,161,2,0,24.49,2.53,26.12,3.20
seed3,0,8,8,76.93,76.42,87.84,87.20
seed3,1,7,8,67.26,76.42,78.11,87.26
seed3,2,7,9,67.26,86.02,78.11,96.86
seed3,3,13,16,125.44,153.41,136.29,164.26
seed3,4,14,5,135.10,47.55,145.95,58.34
seed3,5,20,5,193.22,47.55,204.06,58.27
seed3,6,21,18,202.88,172.67,213.73,183.52
seed3,7,9,10,86.59,95.68,97.44,106.46
seed3,8,19,10,183.49,95.74,194.34,106.46
seed3,9,26,7,251.29,66.88,262.63,77.60
seed3,10,27,7,261.06,66.82,271.84,77.54
seed3,11,15,7,144.38,66.82,155.72,77.60
seed3,12,20,3,193.28,28.29,204.06,39.14
seed3,13,13,10,125.38,95.68,136.29,106.46
seed3,14,15,2,144.38,18.62,155.72,29.47
seed3,15,14,19,135.04,182.34,145.95,193.12
seed3,16,27,8,261.12,76.48,271.90,87.26
seed3,17,5,15,48.58,143.81,58.66,154.66
seed3,18,19,2,184.64,18.62,194.27,29.41
seed3,19,21,17,203.01,163.07,213.73,173.79
seed3,20,14,4,135.04,37.89,145.89,48.74
seed3,21,25,11,241.58,105.28,252.92,116.13
seed3,22,8,16,76.93,153.60,87.78,164.26
seed3,23,14,7,135.04,66.82,145.95,77.60
seed3,24,21,9,203.01,86.02,213.79,96.86
seed3,25,14,8,135.04,76.42,145.95,87.20
seed3,26,21,8,202.94,76.42,213.79,87.26
seed3,27,15,18,144.38,172.67,155.72,183.52
seed3,28,14,10,135.04,95.68,145.82,106.46
seed3,29,8,3,77.70,28.61,86.11,39.07
seed3,30,13,9,125.38,86.02,136.29,96.80
seed3,31,7,19,67.39,182.34,78.11,193.12
seed3,32,9,17,86.59,163.07,97.18,173.73
seed3,33,14,16,135.04,153.41,145.95,164.26
seed3,34,7,16,67.33,153.41,78.11,164.26
seed3,35,28,10,270.72,95.68,281.44,106.46
seed3,36,14,18,135.04,172.67,145.95,183.52
seed3,37,27,11,261.06,105.34,271.90,116.13
seed3,38,20,15,193.22,143.81,204.00,154.66
seed3,39,26,6,251.29,56.91,262.63,68.00
seed3,40,20,7,193.22,66.82,204.13,77.60
seed3,41,20,17,193.22,163.07,204.06,173.86
seed3,42,14,14,135.04,134.21,145.95,144.99
seed3,43,15,5,144.38,47.55,155.72,58.34
seed3,44,14,2,135.10,18.62,145.76,29.47
seed3,45,8,19,77.18,182.40,87.78,192.99
seed3,46,25,2,241.58,18.75,252.92,29.47
seed3,47,26,8,251.29,76.48,262.63,87.26
seed3,48,9,14,86.59,134.14,97.44,144.99
seed3,49,14,1,136.32,9.79,145.76,19.81
seed3,50,14,15,135.04,143.87,145.95,154.66
seed3,51,1,9,9.28,86.08,20.00,96.67
seed3,52,27,6,261.06,56.91,271.84,68.00
seed3,53,14,23,135.42,220.93,145.95,231.65
seed3,54,17,2,164.29,18.62,174.18,29.47
seed3,55,4,10,38.14,95.68,48.99,106.46
seed3,56,22,8,212.61,76.42,223.26,87.26
seed3,57,27,12,261.06,114.94,271.90,125.66
seed3,58,26,14,251.29,134.14,262.63,144.93
seed3,59,2,12,18.75,114.94,29.66,125.73
seed3,60,2,7,19.01,66.88,29.66,77.34
seed3,61,20,23,193.34,221.38,204.13,230.69
seed3,62,14,13,135.04,124.86,145.95,135.26
seed3,63,9,18,86.59,172.67,97.50,183.52
seed3,64,8,10,76.93,95.68,87.84,106.40
seed3,65,15,14,144.38,134.14,155.72,144.99
seed3,66,8,15,76.93,143.87,87.84,154.59
seed3,67,26,18,251.29,172.67,262.63,183.52
seed3,68,4,3,38.46,28.42,48.74,39.01
seed3,69,21,7,202.88,66.82,213.79,77.60
seed3,70,28,17,270.72,163.07,281.06,173.86
seed3,71,5,16,47.94,153.41,58.72,164.26
seed3,72,5,11,48.13,105.28,58.72,116.13
seed3,73,8,22,77.89,211.58,87.78,221.28
seed3,74,15,15,144.38,143.81,155.72,154.66
seed3,75,15,13,144.38,124.74,155.72,135.39
seed3,76,4,8,38.14,76.48,48.93,87.26
seed3,77,5,8,47.87,76.42,58.72,87.26
seed3,78,20,22,193.34,211.20,204.13,221.92
seed3,79,21,12,203.01,115.07,213.79,125.54
seed3,80,14,12,135.04,115.07,145.63,125.60
seed3,81,1,10,9.28,95.74,20.00,106.40
seed3,82,15,4,144.38,37.89,155.72,48.74
seed3,83,2,14,18.88,134.14,29.66,143.71
seed3,84,21,13,202.88,124.54,213.79,135.33
seed3,85,16,1,154.09,9.15,165.43,19.87
seed3,86,16,10,154.09,95.68,165.43,106.46
seed3,87,5,12,48.26,114.94,58.72,125.73
seed3,88,1,16,9.28,153.41,19.55,164.06
seed3,89,26,15,251.29,143.87,262.63,154.53
seed3,90,7,6,67.26,56.91,78.11,68.00
seed3,91,25,19,241.58,182.34,252.92,193.06
seed3,92,25,1,241.58,9.92,252.92,19.62
seed3,93,9,4,86.66,37.89,97.38,48.74
seed3,94,24,1,232.51,9.34,242.12,19.81
seed3,95,4,15,38.14,143.81,49.06,154.59
seed3,96,21,1,202.88,9.22,213.15,19.81
seed3,97,2,6,19.01,56.91,29.66,68.00
seed3,98,4,19,41.34,182.34,48.99,192.74
seed3,99,5,17,47.94,163.07,58.72,173.86
seed3,100,30,7,290.18,66.88,297.70,77.47
seed3,101,23,2,222.85,18.75,231.90,29.41
seed3,102,1,8,9.28,76.48,20.00,87.14
seed3,103,2,15,18.82,145.09,29.66,154.53
seed3,104,21,22,202.88,211.20,213.79,221.92
seed3,105,0,16,2.43,153.73,9.31,164.26
seed3,106,27,14,261.06,134.21,271.90,144.99
seed3,107,3,24,28.61,230.78,39.33,241.18
seed3,108,1,17,9.28,163.26,19.55,173.79
seed3,109,4,23,38.59,221.12,47.90,231.46
seed3,110,4,16,38.27,153.60,49.06,164.06
seed3,111,13,6,125.38,56.91,136.29,68.00
seed3,112,1,4,9.09,37.95,20.00,48.61
seed3,113,24,2,234.05,18.75,242.27,29.47
seed3,114,1,13,9.15,124.54,19.94,135.33
seed3,115,21,23,202.88,221.38,213.79,231.65
seed3,116,9,21,86.66,201.73,95.84,211.68
seed3,117,13,3,125.38,28.29,136.10,39.14
seed3,118,2,3,19.01,28.48,28.83,38.82
seed3,119,6,10,57.54,95.68,68.45,106.46
seed3,120,13,15,125.44,143.81,136.29,154.66
seed3,121,13,14,125.44,134.14,136.29,144.99
seed3,122,4,4,38.78,37.89,48.74,48.74
seed3,123,21,21,202.88,201.60,213.79,212.32
seed3,124,4,21,41.60,201.54,48.61,212.38
seed3,125,8,12,76.99,115.01,87.78,125.73
seed3,126,16,19,154.09,182.34,165.43,192.86
seed3,127,12,10,115.71,95.68,126.56,106.46
seed3,128,26,24,251.29,230.66,262.63,241.18
seed3,129,22,10,212.61,95.68,220.70,106.40
seed3,130,5,4,47.87,37.89,58.72,48.74
seed3,131,7,3,67.39,28.80,78.11,39.14
seed3,132,19,13,183.49,124.61,194.40,135.39
seed3,133,28,11,270.72,105.28,281.57,116.13
seed3,134,11,24,106.56,230.46,116.13,241.18
seed3,135,6,11,57.54,105.28,68.45,116.13
seed3,136,19,6,183.49,56.91,194.40,68.00
seed3,137,14,0,137.41,0.06,144.92,10.08
seed3,138,0,14,0.06,134.46,9.18,143.60
seed3,139,30,19,290.56,182.78,300.32,191.52
seed3,140,0,17,2.43,163.14,9.31,172.83
seed3,141,9,22,86.59,211.39,95.71,221.73
seed3,142,6,7,57.54,66.82,68.45,77.60
seed3,143,0,20,2.30,192.19,9.76,202.72
seed3,144,0,19,2.30,182.34,9.44,192.99
seed3,145,13,20,126.53,192.00,136.29,202.78
seed3,146,10,25,96.32,240.13,105.89,244.32
seed3,147,21,25,204.22,240.13,212.13,245.92
seed3,148,27,2,262.09,18.75,271.90,29.41
seed3,149,12,16,115.78,153.41,126.50,163.94
seed3,150,6,25,57.98,240.13,68.23,245.09
seed3,151,19,0,186.49,2.53,191.52,10.08
seed3,152,5,22,47.87,211.26,58.66,221.98
seed3,153,18,19,175.69,182.40,184.10,192.74
seed3,154,24,18,233.54,172.67,242.72,183.52
seed3,155,26,1,251.29,13.33,262.63,19.62
seed3,156,25,23,241.58,220.80,252.92,231.65
seed3,157,6,3,57.54,28.42,68.23,39.14
seed3,158,11,9,106.05,86.02,116.90,96.86
seed3,159,2,18,19.52,172.86,28.32,182.43
seed3,160,10,6,96.32,56.91,107.17,68.00
seed3,161,23,7,222.91,66.82,231.32,77.60
seed4,0,8,8,76.93,76.42,87.84,87.20
seed4,1,7,8,67.26,76.42,78.11,87.26
seed4,2,9,8,86.59,76.42,97.50,87.26
seed4,3,25,10,241.58,95.81,252.92,106.46
seed4,4,7,9,67.26,86.02,78.11,96.86
seed4,5,28,9,270.72,86.02,281.57,96.86
seed4,6,8,6,76.99,56.91,87.84,68.00
seed4,7,26,12,251.29,114.94,262.63,125.66
seed4,8,7,10,67.26,95.68,78.05,106.46
seed4,9,25,9,241.58,86.02,252.92,96.86
seed4,10,15,9,144.38,86.02,155.72,96.86
seed4,11,13,8,125.38,76.42,136.29,87.26
seed4,12,15,16,144.38,153.41,155.72,164.26
seed4,13,21,18,202.88,172.67,213.73,183.52
seed4,14,15,17,144.38,163.07,155.72,173.86
seed4,15,15,19,144.38,182.34,155.72,193.12
seed4,16,14,9,135.04,86.02,145.95,96.86
seed4,17,27,19,261.06,182.34,271.90,193.06
seed4,18,27,7,261.06,66.82,271.84,77.54
seed4,19,15,7,144.38,66.82,155.72,77.60
seed4,20,19,2,184.64,18.62,194.27,29.41
seed4,21,15,10,144.38,95.68,155.72,106.46
seed4,22,27,18,261.57,172.67,271.90,183.52
seed4,23,14,4,135.04,37.89,145.89,48.74
seed4,24,20,19,193.22,182.34,204.13,193.12
seed4,25,14,8,135.04,76.42,145.95,87.20
seed4,26,14,10,135.04,95.68,145.82,106.46
seed4,27,14,6,135.04,56.91,145.95,68.00
seed4,28,9,16,86.59,153.41,97.50,164.26
seed4,29,9,17,86.59,163.07,97.18,173.73
seed4,30,9,3,88.51,28.29,97.38,39.14
seed4,31,9,7,86.59,66.82,97.50,77.60
seed4,32,26,11,251.29,105.28,262.63,116.13
seed4,33,14,18,135.04,172.67,145.95,183.52
seed4,34,20,9,193.28,86.02,204.06,96.86
seed4,35,22,9,212.61,86.02,223.20,96.86
seed4,36,20,7,193.22,66.82,204.13,77.60
seed4,37,20,17,193.22,163.07,204.06,173.86
seed4,38,20,13,193.22,124.74,203.81,135.33
seed4,39,7,7,67.26,66.82,78.11,77.60
seed4,40,20,16,193.22,153.41,204.06,164.26
seed4,41,20,4,193.28,37.89,204.06,48.74
seed4,42,22,2,212.74,18.75,223.20,29.41
seed4,43,20,14,193.22,134.14,203.81,144.74
seed4,44,21,2,202.94,18.75,213.41,29.41
seed4,45,8,19,77.18,182.40,87.78,192.99
seed4,46,21,19,202.88,182.40,213.79,193.12
seed4,47,21,11,203.01,105.28,213.79,115.87
seed4,48,26,8,251.29,76.48,262.63,87.26
seed4,49,9,14,86.59,134.14,97.44,144.99
seed4,50,14,1,136.32,9.79,145.76,19.81
seed4,51,14,17,135.04,163.14,145.95,173.60
seed4,52,8,9,76.93,86.02,87.78,96.86
seed4,53,14,15,135.04,143.87,145.95,154.66
seed4,54,8,4,76.93,37.89,86.75,48.74
seed4,55,19,18,183.49,172.67,194.40,183.52
seed4,56,5,14,48.58,134.14,58.66,144.99
seed4,57,19,11,183.55,105.28,194.40,116.06
seed4,58,22,8,212.61,76.42,223.26,87.26
seed4,59,27,12,261.06,114.94,271.90,125.66
seed4,60,26,14,251.29,134.14,262.63,144.93
seed4,61,2,12,18.75,114.94,29.66,125.73
seed4,62,10,10,96.32,95.68,106.91,106.46
seed4,63,15,1,144.38,9.47,155.72,19.87
seed4,64,26,16,251.29,153.47,262.63,164.26
seed4,65,27,16,261.06,153.47,271.90,164.26
seed4,66,9,11,86.59,105.28,97.50,116.13
seed4,67,27,17,261.06,163.07,271.90,173.86
seed4,68,20,23,193.34,221.38,204.13,230.69
seed4,69,16,8,154.09,76.42,165.43,87.26
seed4,70,9,18,86.59,172.67,97.50,183.52
seed4,71,15,15,144.38,143.81,155.72,154.66
seed4,72,2,10,18.82,95.94,29.66,106.40
seed4,73,21,4,202.94,37.95,213.79,48.74
seed4,74,4,8,38.14,76.48,48.93,87.26
seed4,75,4,18,41.34,172.67,49.06,183.26
seed4,76,25,17,241.58,163.14,252.92,173.86
seed4,77,25,7,241.58,66.82,252.92,77.60
seed4,78,20,22,193.34,211.20,204.13,221.92
seed4,79,20,24,193.34,230.66,202.02,241.25
seed4,80,13,7,125.38,66.82,136.29,77.60
seed4,81,18,2,173.95,18.62,184.67,29.34
seed4,82,21,12,203.01,115.07,213.79,125.54
seed4,83,21,10,203.01,95.68,213.79,106.46
seed4,84,9,19,86.59,182.34,97.44,193.12
seed4,85,15,12,144.38,115.01,155.72,125.73
seed4,86,23,1,223.17,9.34,233.12,19.81
seed4,87,7,6,67.26,56.91,78.11,68.00
seed4,88,4,7,38.53,66.82,48.93,77.54
seed4,89,8,13,76.93,124.54,87.84,135.39
seed4,90,25,1,241.58,9.92,252.92,19.62
seed4,91,2,4,19.01,37.95,28.83,48.74
seed4,92,16,16,154.09,153.41,165.43,164.26
seed4,93,21,3,202.94,28.29,213.79,39.14
seed4,94,4,15,38.14,143.81,49.06,154.59
seed4,95,1,7,9.28,67.20,20.00,77.34
seed4,96,14,24,135.04,230.46,145.95,240.93
seed4,97,3,3,28.80,28.29,39.14,39.01
seed4,98,30,7,290.18,66.88,297.70,77.47
seed4,99,2,8,19.01,76.48,29.60,87.14
seed4,100,4,20,42.43,192.06,48.99,202.14
seed4,101,26,4,251.29,37.95,262.63,48.74
seed4,102,1,6,9.28,56.91,20.00,68.00
seed4,103,2,15,18.82,145.09,29.66,154.53
seed4,104,25,3,241.58,28.29,252.92,39.14
seed4,105,22,18,212.61,172.67,223.07,183.52
seed4,106,0,5,1.28,47.74,9.63,57.20
seed4,107,27,14,261.06,134.21,271.90,144.99
seed4,108,30,10,290.11,95.74,300.32,106.21
seed4,109,13,6,125.38,56.91,136.29,68.00
seed4,110,4,11,38.46,105.28,48.99,116.13
seed4,111,6,8,57.54,76.42,68.45,87.26
seed4,112,17,1,164.89,9.15,174.18,19.87
seed4,113,9,24,88.45,230.46,97.50,241.18
seed4,114,2,3,19.01,28.48,28.83,38.82
seed4,115,2,2,19.39,19.26,26.12,29.47
seed4,116,13,15,125.44,143.81,136.29,154.66
seed4,117,30,11,290.11,105.28,300.32,115.87
seed4,118,4,17,41.34,163.14,48.80,173.73
seed4,119,21,21,202.88,201.60,213.79,212.32
seed4,120,10,18,96.38,172.67,107.04,183.52
seed4,121,16,19,154.09,182.34,165.43,192.86
seed4,122,25,13,241.58,124.54,252.92,135.39
seed4,123,22,10,212.61,95.68,220.70,106.40
seed4,124,7,3,67.39,28.80,78.11,39.14
seed4,125,19,13,183.49,124.61,194.40,135.39
seed4,126,6,16,57.60,153.41,68.45,164.26
seed4,127,1,18,9.28,172.67,19.55,183.52
seed4,128,19,24,185.86,230.46,194.08,241.06
seed4,129,0,3,1.28,29.44,9.31,37.98
seed4,130,12,8,115.71,76.42,126.56,87.26
seed4,131,16,0,154.09,2.53,165.43,10.02
seed4,132,25,5,241.58,47.55,252.92,58.34
seed4,133,27,21,261.95,201.54,271.90,212.06
seed4,134,18,25,175.69,240.13,183.84,245.73
seed4,135,6,17,57.54,163.07,68.45,173.86
seed4,136,26,25,251.29,240.13,262.63,241.95
seed4,137,25,4,241.58,37.95,252.92,48.74
seed4,138,7,20,67.33,191.94,78.11,202.78
seed4,139,30,18,290.37,172.80,298.14,183.07
seed4,140,14,25,139.14,240.13,145.95,247.97
seed4,141,20,0,197.29,2.53,202.91,10.08
seed4,142,7,22,67.46,211.33,77.98,221.98
seed4,143,4,22,39.87,211.26,47.90,221.54
seed4,144,19,20,184.06,191.94,194.40,202.66
seed4,145,5,22,47.87,211.26,58.66,221.98
seed4,146,19,22,184.58,211.26,194.40,221.92
seed4,147,13,22,130.24,211.20,136.22,221.98
seed4,148,7,21,67.46,201.54,77.98,212.19
seed4,149,23,3,223.04,28.29,233.18,39.14
seed4,150,24,16,233.09,153.41,242.85,164.26
seed4,151,25,21,241.58,201.60,252.92,212.19
seed4,152,3,8,28.61,76.48,39.39,87.26
seed4,153,1,21,9.41,201.92,15.32,209.89
seed4,154,2,1,24.49,13.33,26.12,19.81
seed4,155,10,5,96.32,47.55,106.91,58.34
seed4,156,6,20,57.60,191.94,68.38,202.53
seed4,157,10,14,96.45,134.14,104.93,144.99
seed4,158,16,23,154.09,222.40,165.43,230.94
seed4,159,2,0,24.49,2.53,26.12,3.20
seed4,160,28,22,270.72,211.46,275.04,221.98
seed4,161,23,15,229.69,143.81,231.32,154.66
seed5,0,8,8,76.93,76.42,87.84,87.20
seed5,1,8,7,76.93,66.82,87.84,77.60
seed5,2,7,9,67.26,86.02,78.11,96.86
seed5,3,28,9,270.72,86.02,281.57,96.86
seed5,4,26,12,251.29,114.94,262.63,125.66
seed5,5,7,10,67.26,95.68,78.05,106.46
seed5,6,25,9,241.58,86.02,252.92,96.86
seed5,7,15,8,144.38,76.42,155.72,87.26
seed5,8,15,9,144.38,86.02,155.72,96.86
seed5,9,13,8,125.38,76.42,136.29,87.26
seed5,10,13,17,125.44,163.07,136.29,173.86
seed5,11,28,8,270.72,76.42,281.63,87.26
seed5,12,20,6,193.22,56.91,204.13,68.00
seed5,13,20,8,193.22,76.42,204.06,87.26
seed5,14,15,16,144.38,153.41,155.72,164.26
seed5,15,20,5,193.22,47.55,204.06,58.27
seed5,16,21,18,202.88,172.67,213.73,183.52
seed5,17,19,10,183.49,95.74,194.34,106.46
seed5,18,21,16,203.01,153.41,213.79,164.26
seed5,19,13,18,125.44,172.67,136.29,183.52
seed5,20,26,7,251.29,66.88,262.63,77.60
seed5,21,15,7,144.38,66.82,155.72,77.60
seed5,22,19,19,183.49,182.34,194.40,193.12
seed5,23,25,16,241.58,153.41,252.92,164.19
seed5,24,21,17,203.01,163.07,213.73,173.79
seed5,25,14,4,135.04,37.89,145.89,48.74
seed5,26,25,11,241.58,105.28,252.92,116.13
seed5,27,21,9,203.01,86.02,213.79,96.86
seed5,28,15,18,144.38,172.67,155.72,183.52
seed5,29,26,13,251.29,124.54,262.63,135.33
seed5,30,14,6,135.04,56.91,145.95,68.00
seed5,31,7,16,67.33,153.41,78.11,164.26
seed5,32,26,11,251.29,105.28,262.63,116.13
seed5,33,27,9,261.06,86.02,271.90,96.86
seed5,34,20,9,193.28,86.02,204.06,96.86
seed5,35,20,15,193.22,143.81,204.00,154.66
seed5,36,20,17,193.22,163.07,204.06,173.86
seed5,37,20,13,193.22,124.74,203.81,135.33
seed5,38,20,16,193.22,153.41,204.06,164.26
seed5,39,13,2,125.38,18.62,136.29,29.47
seed5,40,22,2,212.74,18.75,223.20,29.41
seed5,41,7,18,67.58,172.67,78.11,183.52
seed5,42,20,12,193.22,115.07,204.06,125.28
seed5,43,20,14,193.22,134.14,203.81,144.74
seed5,44,26,10,251.29,95.74,262.63,106.46
seed5,45,20,2,193.28,18.62,203.17,29.41
seed5,46,14,2,135.10,18.62,145.76,29.47
seed5,47,25,2,241.58,18.75,252.92,29.47
seed5,48,8,18,77.25,172.67,87.78,183.52
seed5,49,9,14,86.59,134.14,97.44,144.99
seed5,50,14,17,135.04,163.14,145.95,173.60
seed5,51,20,10,193.28,95.74,204.06,106.40
seed5,52,14,15,135.04,143.87,145.95,154.66
seed5,53,8,4,76.93,37.89,86.75,48.74
seed5,54,27,6,261.06,56.91,271.84,68.00
seed5,55,19,18,183.49,172.67,194.40,183.52
seed5,56,4,10,38.14,95.68,48.99,106.46
seed5,57,27,12,261.06,114.94,271.90,125.66
seed5,58,19,17,183.55,163.07,194.40,173.86
seed5,59,2,12,18.75,114.94,29.66,125.73
seed5,60,2,7,19.01,66.88,29.66,77.34
seed5,61,27,16,261.06,153.47,271.90,164.26
seed5,62,21,6,202.88,56.91,213.79,68.00
seed5,63,26,5,251.29,47.55,262.63,58.27
seed5,64,16,8,154.09,76.42,165.43,87.26
seed5,65,9,18,86.59,172.67,97.50,183.52
seed5,66,27,10,261.25,95.68,271.90,106.46
seed5,67,21,14,202.88,134.14,213.79,144.93
seed5,68,10,9,96.32,86.02,107.17,96.86
seed5,69,2,10,18.82,95.94,29.66,106.40
seed5,70,4,8,38.14,76.48,48.93,87.26
seed5,71,20,1,193.28,9.09,202.91,19.87
seed5,72,25,17,241.58,163.14,252.92,173.86
seed5,73,13,11,125.38,105.28,136.29,116.13
seed5,74,20,11,193.22,105.28,204.06,116.06
seed5,75,2,13,18.75,124.54,29.66,135.33
seed5,76,21,5,202.88,47.55,213.79,58.34
seed5,77,1,15,10.30,143.87,19.62,154.66
seed5,78,8,14,76.93,134.14,87.84,144.86
seed5,79,14,20,135.10,191.94,145.95,202.59
seed5,80,2,14,18.88,134.14,29.66,143.71
seed5,81,20,20,193.28,192.00,204.13,202.78
seed5,82,21,13,202.88,124.54,213.79,135.33
seed5,83,2,5,19.01,47.74,29.22,58.34
seed5,84,12,1,116.29,9.09,126.18,19.81
seed5,85,26,2,251.29,18.75,262.63,29.41
seed5,86,8,21,77.18,201.73,87.78,211.62
seed5,87,1,16,9.28,153.41,19.55,164.06
seed5,88,4,9,38.14,86.02,48.93,96.80
seed5,89,8,13,76.93,124.54,87.84,135.39
seed5,90,2,4,19.01,37.95,28.83,48.74
seed5,91,16,16,154.09,153.41,165.43,164.26
seed5,92,0,15,2.62,146.30,8.61,154.66
seed5,93,5,19,48.06,182.34,58.66,193.06
seed5,94,9,2,86.78,18.82,97.25,29.47
seed5,95,2,9,18.82,86.34,29.60,96.67
seed5,96,22,17,212.61,163.07,223.07,173.86
seed5,97,30,8,290.56,76.67,297.70,87.20
seed5,98,14,22,135.10,211.39,145.95,221.98
seed5,99,19,7,183.49,66.82,194.40,77.60
seed5,100,22,18,212.61,172.67,223.07,183.52
seed5,101,30,10,290.11,95.74,300.32,106.21
seed5,102,4,23,38.59,221.12,47.90,231.46
seed5,103,4,16,38.27,153.60,49.06,164.06
seed5,104,24,2,234.05,18.75,242.27,29.47
seed5,105,5,20,48.58,191.94,58.66,202.53
seed5,106,15,24,144.38,230.46,155.72,241.18
seed5,107,6,8,57.54,76.42,68.45,87.26
seed5,108,9,21,86.66,201.73,95.84,211.68
seed5,109,5,21,48.32,201.79,58.66,211.30
seed5,110,13,3,125.38,28.29,136.10,39.14
seed5,111,13,15,125.44,143.81,136.29,154.66
seed5,112,25,6,241.58,56.91,252.92,68.00
seed5,113,30,9,290.56,86.21,300.32,96.80
seed5,114,21,21,202.88,201.60,213.79,212.32
seed5,115,6,9,57.54,86.02,68.45,96.86
seed5,116,8,1,78.49,11.71,86.82,19.87
seed5,117,8,12,76.99,115.01,87.78,125.73
seed5,118,16,19,154.09,182.34,165.43,192.86
seed5,119,12,10,115.71,95.68,126.56,106.46
seed5,120,20,25,196.22,240.13,201.31,245.92
seed5,121,25,13,241.58,124.54,252.92,135.39
seed5,122,7,24,67.46,230.53,78.11,241.06
seed5,123,22,10,212.61,95.68,220.70,106.40
seed5,124,13,13,125.44,124.54,136.29,135.39
seed5,125,14,11,135.10,105.34,145.82,116.13
seed5,126,0,18,2.69,172.67,9.31,183.52
seed5,127,3,2,31.36,19.26,39.39,29.41
seed5,128,27,24,261.12,230.53,271.39,240.93
seed5,129,6,11,57.54,105.28,68.45,116.13
seed5,130,6,24,57.98,230.53,68.38,241.18
seed5,131,0,12,0.06,115.07,9.63,124.58
seed5,132,26,21,251.29,201.60,262.63,212.13
seed5,133,27,23,261.95,220.80,271.78,231.65
seed5,134,6,19,57.54,182.34,68.38,193.06
seed5,135,16,7,154.09,66.82,165.43,77.60
seed5,136,18,24,175.69,230.46,181.86,241.06
seed5,137,18,0,174.53,2.53,179.55,10.02
seed5,138,5,25,48.26,240.13,58.52,245.09
seed5,139,30,18,290.37,172.80,298.14,183.07
seed5,140,21,25,204.22,240.13,212.13,245.92
seed5,141,27,25,262.09,240.13,263.72,246.82
seed5,142,16,11,154.09,105.28,165.43,116.06
seed5,143,20,0,197.29,2.53,202.91,10.08
seed5,144,29,18,281.02,172.67,291.30,183.46
seed5,145,28,25,272.89,240.13,276.00,247.52
seed5,146,7,22,67.46,211.33,77.98,221.98
seed5,147,29,11,280.45,105.28,291.23,116.00
seed5,148,12,18,115.78,172.67,126.50,183.52
seed5,149,18,16,175.69,153.41,184.74,164.26
seed5,150,25,22,241.58,211.20,252.92,221.79
seed5,151,7,2,67.69,18.62,78.11,29.47
seed5,152,24,3,232.58,28.29,242.59,39.14
seed5,153,24,16,233.09,153.41,242.85,164.26
seed5,154,26,20,251.29,191.94,262.63,202.78
seed5,155,7,1,67.69,13.33,75.23,19.62
seed5,156,11,10,105.98,95.68,116.90,106.46
seed5,157,6,13,57.54,124.54,68.38,135.39
seed5,158,2,1,24.49,13.33,26.12,19.81
seed5,159,0,22,2.30,217.02,4.52,221.15
seed5,160,11,16,105.98,153.73,115.81,164.06
seed5,161,17,15,164.89,144.13,166.52,154.53
