# bump feed points, written by scripts/power_sources.py from the final database
[power]
sources.VDD = [["M9", 39.836, 40.4], ["M9", 39.836, 46.4], ["M9", 39.836, 52.4], ["M9", 32.196, 40.4], ["M9", 32.196, 46.4], ["M9", 32.196, 52.4], ["M9", 39.836, 80.4], ["M9", 39.836, 86.4], ["M9", 39.836, 92.4], ["M9", 32.196, 80.4], ["M9", 32.196, 86.4], ["M9", 32.196, 92.4], ["M9", 39.836, 120.4], ["M9", 39.836, 126.4], ["M9", 39.836, 132.4], ["M9", 32.196, 120.4], ["M9", 32.196, 126.4], ["M9", 32.196, 132.4], ["M9", 78.036, 40.4], ["M9", 78.036, 46.4], ["M9", 78.036, 52.4], ["M9", 70.396, 40.4], ["M9", 70.396, 46.4], ["M9", 70.396, 52.4], ["M9", 78.036, 80.4], ["M9", 78.036, 86.4], ["M9", 78.036, 92.4], ["M9", 70.396, 80.4], ["M9", 70.396, 86.4], ["M9", 70.396, 92.4], ["M9", 78.036, 120.4], ["M9", 78.036, 126.4], ["M9", 78.036, 132.4], ["M9", 70.396, 120.4], ["M9", 70.396, 126.4], ["M9", 70.396, 132.4], ["M9", 123.876, 40.4], ["M9", 123.876, 46.4], ["M9", 123.876, 52.4], ["M9", 116.236, 40.4], ["M9", 116.236, 46.4], ["M9", 116.236, 52.4], ["M9", 108.596, 40.4], ["M9", 108.596, 46.4], ["M9", 108.596, 52.4], ["M9", 123.876, 120.4], ["M9", 123.876, 126.4], ["M9", 123.876, 132.4], ["M9", 116.236, 120.4], ["M9", 116.236, 126.4], ["M9", 116.236, 132.4], ["M9", 108.596, 120.4], ["M9", 108.596, 126.4], ["M9", 108.596, 132.4], ["M9", 162.076, 40.4], ["M9", 162.076, 46.4], ["M9", 162.076, 52.4], ["M9", 154.436, 40.4], ["M9", 154.436, 46.4], ["M9", 154.436, 52.4], ["M9", 162.076, 80.4], ["M9", 162.076, 86.4], ["M9", 162.076, 92.4], ["M9", 154.436, 80.4], ["M9", 154.436, 86.4], ["M9", 154.436, 92.4], ["M9", 162.076, 120.4], ["M9", 162.076, 126.4], ["M9", 162.076, 132.4], ["M9", 154.436, 120.4], ["M9", 154.436, 126.4], ["M9", 154.436, 132.4], ["M9", 200.276, 40.4], ["M9", 200.276, 46.4], ["M9", 200.276, 52.4], ["M9", 192.636, 40.4], ["M9", 192.636, 46.4], ["M9", 192.636, 52.4], ["M9", 200.276, 80.4], ["M9", 200.276, 86.4], ["M9", 200.276, 92.4], ["M9", 192.636, 80.4], ["M9", 192.636, 86.4], ["M9", 192.636, 92.4], ["M9", 200.276, 120.4], ["M9", 200.276, 126.4], ["M9", 200.276, 132.4], ["M9", 192.636, 120.4], ["M9", 192.636, 126.4], ["M9", 192.636, 132.4]]
sources.VSS = [["M9", 19.516, 20.4], ["M9", 19.516, 26.4], ["M9", 19.516, 32.4], ["M9", 11.876, 20.4], ["M9", 11.876, 26.4], ["M9", 11.876, 32.4], ["M9", 19.516, 60.4], ["M9", 19.516, 66.4], ["M9", 19.516, 72.4], ["M9", 11.876, 60.4], ["M9", 11.876, 66.4], ["M9", 11.876, 72.4], ["M9", 19.516, 100.4], ["M9", 19.516, 106.4], ["M9", 19.516, 112.4], ["M9", 11.876, 100.4], ["M9", 11.876, 106.4], ["M9", 11.876, 112.4], ["M9", 57.716, 20.4], ["M9", 57.716, 26.4], ["M9", 57.716, 32.4], ["M9", 50.076, 20.4], ["M9", 50.076, 26.4], ["M9", 50.076, 32.4], ["M9", 57.716, 60.4], ["M9", 57.716, 66.4], ["M9", 57.716, 72.4], ["M9", 50.076, 60.4], ["M9", 50.076, 66.4], ["M9", 50.076, 72.4], ["M9", 57.716, 100.4], ["M9", 57.716, 106.4], ["M9", 57.716, 112.4], ["M9", 50.076, 100.4], ["M9", 50.076, 106.4], ["M9", 50.076, 112.4], ["M9", 103.556, 20.4], ["M9", 103.556, 26.4], ["M9", 103.556, 32.4], ["M9", 95.916, 20.4], ["M9", 95.916, 26.4], ["M9", 95.916, 32.4], ["M9", 88.276, 20.4], ["M9", 88.276, 26.4], ["M9", 88.276, 32.4], ["M9", 103.556, 60.4], ["M9", 103.556, 66.4], ["M9", 103.556, 72.4], ["M9", 95.916, 60.4], ["M9", 95.916, 66.4], ["M9", 95.916, 72.4], ["M9", 88.276, 60.4], ["M9", 88.276, 66.4], ["M9", 88.276, 72.4], ["M9", 103.556, 100.4], ["M9", 103.556, 106.4], ["M9", 103.556, 112.4], ["M9", 95.916, 100.4], ["M9", 95.916, 106.4], ["M9", 95.916, 112.4], ["M9", 88.276, 100.4], ["M9", 88.276, 106.4], ["M9", 88.276, 112.4], ["M9", 141.756, 20.4], ["M9", 141.756, 26.4], ["M9", 141.756, 32.4], ["M9", 134.116, 20.4], ["M9", 134.116, 26.4], ["M9", 134.116, 32.4], ["M9", 141.756, 60.4], ["M9", 141.756, 66.4], ["M9", 141.756, 72.4], ["M9", 134.116, 60.4], ["M9", 134.116, 66.4], ["M9", 134.116, 72.4], ["M9", 141.756, 100.4], ["M9", 141.756, 106.4], ["M9", 141.756, 112.4], ["M9", 134.116, 100.4], ["M9", 134.116, 106.4], ["M9", 134.116, 112.4], ["M9", 179.956, 20.4], ["M9", 179.956, 26.4], ["M9", 179.956, 32.4], ["M9", 172.316, 20.4], ["M9", 172.316, 26.4], ["M9", 172.316, 32.4], ["M9", 179.956, 60.4], ["M9", 179.956, 66.4], ["M9", 179.956, 72.4], ["M9", 172.316, 60.4], ["M9", 172.316, 66.4], ["M9", 172.316, 72.4], ["M9", 179.956, 100.4], ["M9", 179.956, 106.4], ["M9", 179.956, 112.4], ["M9", 172.316, 100.4], ["M9", 172.316, 106.4], ["M9", 172.316, 112.4], ["M9", 218.156, 20.4], ["M9", 218.156, 26.4], ["M9", 218.156, 32.4], ["M9", 210.516, 20.4], ["M9", 210.516, 26.4], ["M9", 210.516, 32.4], ["M9", 218.156, 60.4], ["M9", 218.156, 66.4], ["M9", 218.156, 72.4], ["M9", 210.516, 60.4], ["M9", 210.516, 66.4], ["M9", 210.516, 72.4], ["M9", 218.156, 100.4], ["M9", 218.156, 106.4], ["M9", 218.156, 112.4], ["M9", 210.516, 100.4], ["M9", 210.516, 106.4], ["M9", 210.516, 112.4]]
sources.VDD_SNS = [["M9", 116.236, 86.4]]
