# written by scripts/bump_sources.py from the routed top level; run it again after the power grid changes
[power]
sources.VDD = [["M9", 22.564, 17.000], ["M9", 22.564, 21.000], ["M9", 22.564, 25.000], ["M9", 22.564, 29.000], ["M9", 22.564, 33.000], ["M9", 71.716, 17.000], ["M9", 71.716, 21.000], ["M9", 71.716, 25.000], ["M9", 71.716, 29.000], ["M9", 71.716, 33.000], ["M9", 120.868, 17.000], ["M9", 120.868, 21.000], ["M9", 120.868, 25.000], ["M9", 120.868, 29.000], ["M9", 120.868, 33.000], ["M9", 182.308, 17.000], ["M9", 182.308, 21.000], ["M9", 182.308, 25.000], ["M9", 182.308, 29.000], ["M9", 182.308, 33.000], ["M9", 170.020, 17.000], ["M9", 170.020, 21.000], ["M9", 170.020, 25.000], ["M9", 170.020, 29.000], ["M9", 170.020, 33.000], ["M9", 231.460, 17.000], ["M9", 231.460, 21.000], ["M9", 231.460, 25.000], ["M9", 231.460, 29.000], ["M9", 231.460, 33.000], ["M9", 219.172, 17.000], ["M9", 219.172, 21.000], ["M9", 219.172, 25.000], ["M9", 219.172, 29.000], ["M9", 219.172, 33.000], ["M9", 280.612, 17.000], ["M9", 280.612, 21.000], ["M9", 280.612, 25.000], ["M9", 280.612, 29.000], ["M9", 280.612, 33.000], ["M9", 268.324, 17.000], ["M9", 268.324, 21.000], ["M9", 268.324, 25.000], ["M9", 268.324, 29.000], ["M9", 268.324, 33.000], ["M9", 22.564, 67.000], ["M9", 22.564, 71.000], ["M9", 22.564, 75.000], ["M9", 22.564, 79.000], ["M9", 22.564, 83.000], ["M9", 71.716, 67.000], ["M9", 71.716, 71.000], ["M9", 71.716, 75.000], ["M9", 71.716, 79.000], ["M9", 71.716, 83.000], ["M9", 120.868, 67.000], ["M9", 120.868, 71.000], ["M9", 120.868, 75.000], ["M9", 120.868, 79.000], ["M9", 120.868, 83.000], ["M9", 182.308, 67.000], ["M9", 182.308, 71.000], ["M9", 182.308, 75.000], ["M9", 182.308, 79.000], ["M9", 182.308, 83.000], ["M9", 170.020, 67.000], ["M9", 170.020, 71.000], ["M9", 170.020, 75.000], ["M9", 170.020, 79.000], ["M9", 170.020, 83.000], ["M9", 231.460, 67.000], ["M9", 231.460, 71.000], ["M9", 231.460, 75.000], ["M9", 231.460, 79.000], ["M9", 231.460, 83.000], ["M9", 219.172, 67.000], ["M9", 219.172, 71.000], ["M9", 219.172, 75.000], ["M9", 219.172, 79.000], ["M9", 219.172, 83.000], ["M9", 280.612, 67.000], ["M9", 280.612, 71.000], ["M9", 280.612, 75.000], ["M9", 280.612, 79.000], ["M9", 280.612, 83.000], ["M9", 268.324, 67.000], ["M9", 268.324, 71.000], ["M9", 268.324, 75.000], ["M9", 268.324, 79.000], ["M9", 268.324, 83.000], ["M9", 22.564, 117.000], ["M9", 22.564, 121.000], ["M9", 22.564, 125.000], ["M9", 22.564, 129.000], ["M9", 22.564, 133.000], ["M9", 71.716, 117.000], ["M9", 71.716, 121.000], ["M9", 71.716, 125.000], ["M9", 71.716, 129.000], ["M9", 71.716, 133.000], ["M9", 120.868, 117.000], ["M9", 120.868, 121.000], ["M9", 120.868, 125.000], ["M9", 120.868, 129.000], ["M9", 120.868, 133.000], ["M9", 182.308, 117.000], ["M9", 182.308, 121.000], ["M9", 182.308, 125.000], ["M9", 182.308, 129.000], ["M9", 182.308, 133.000], ["M9", 170.020, 117.000], ["M9", 170.020, 121.000], ["M9", 170.020, 125.000], ["M9", 170.020, 129.000], ["M9", 170.020, 133.000], ["M9", 231.460, 117.000], ["M9", 231.460, 121.000], ["M9", 231.460, 125.000], ["M9", 231.460, 129.000], ["M9", 231.460, 133.000], ["M9", 219.172, 117.000], ["M9", 219.172, 121.000], ["M9", 219.172, 125.000], ["M9", 219.172, 129.000], ["M9", 219.172, 133.000], ["M9", 280.612, 117.000], ["M9", 280.612, 121.000], ["M9", 280.612, 125.000], ["M9", 280.612, 129.000], ["M9", 280.612, 133.000], ["M9", 268.324, 117.000], ["M9", 268.324, 121.000], ["M9", 268.324, 125.000], ["M9", 268.324, 129.000], ["M9", 268.324, 133.000], ["M9", 22.564, 167.000], ["M9", 22.564, 171.000], ["M9", 22.564, 175.000], ["M9", 22.564, 179.000], ["M9", 22.564, 183.000], ["M9", 71.716, 167.000], ["M9", 71.716, 171.000], ["M9", 71.716, 175.000], ["M9", 71.716, 179.000], ["M9", 71.716, 183.000], ["M9", 120.868, 167.000], ["M9", 120.868, 171.000], ["M9", 120.868, 175.000], ["M9", 120.868, 179.000], ["M9", 120.868, 183.000], ["M9", 182.308, 167.000], ["M9", 182.308, 171.000], ["M9", 182.308, 175.000], ["M9", 182.308, 179.000], ["M9", 182.308, 183.000], ["M9", 170.020, 167.000], ["M9", 170.020, 171.000], ["M9", 170.020, 175.000], ["M9", 170.020, 179.000], ["M9", 170.020, 183.000], ["M9", 231.460, 167.000], ["M9", 231.460, 171.000], ["M9", 231.460, 175.000], ["M9", 231.460, 179.000], ["M9", 231.460, 183.000], ["M9", 219.172, 167.000], ["M9", 219.172, 171.000], ["M9", 219.172, 175.000], ["M9", 219.172, 179.000], ["M9", 219.172, 183.000], ["M9", 280.612, 167.000], ["M9", 280.612, 171.000], ["M9", 280.612, 175.000], ["M9", 280.612, 179.000], ["M9", 280.612, 183.000], ["M9", 268.324, 167.000], ["M9", 268.324, 171.000], ["M9", 268.324, 175.000], ["M9", 268.324, 179.000], ["M9", 268.324, 183.000], ["M9", 22.564, 217.000], ["M9", 22.564, 221.000], ["M9", 22.564, 225.000], ["M9", 22.564, 229.000], ["M9", 22.564, 233.000], ["M9", 71.716, 217.000], ["M9", 71.716, 221.000], ["M9", 71.716, 225.000], ["M9", 71.716, 229.000], ["M9", 71.716, 233.000], ["M9", 120.868, 217.000], ["M9", 120.868, 221.000], ["M9", 120.868, 225.000], ["M9", 120.868, 229.000], ["M9", 120.868, 233.000], ["M9", 182.308, 217.000], ["M9", 182.308, 221.000], ["M9", 182.308, 225.000], ["M9", 182.308, 229.000], ["M9", 182.308, 233.000], ["M9", 170.020, 217.000], ["M9", 170.020, 221.000], ["M9", 170.020, 225.000], ["M9", 170.020, 229.000], ["M9", 170.020, 233.000], ["M9", 231.460, 217.000], ["M9", 231.460, 221.000], ["M9", 231.460, 225.000], ["M9", 231.460, 229.000], ["M9", 231.460, 233.000], ["M9", 219.172, 217.000], ["M9", 219.172, 221.000], ["M9", 219.172, 225.000], ["M9", 219.172, 229.000], ["M9", 219.172, 233.000], ["M9", 280.612, 217.000], ["M9", 280.612, 221.000], ["M9", 280.612, 225.000], ["M9", 280.612, 229.000], ["M9", 280.612, 233.000], ["M9", 268.324, 217.000], ["M9", 268.324, 221.000], ["M9", 268.324, 225.000], ["M9", 268.324, 229.000], ["M9", 268.324, 233.000]]
sources.VSS = [["M9", 7.076, 4.000], ["M9", 7.076, 8.000], ["M9", 56.228, 4.000], ["M9", 56.228, 8.000], ["M9", 43.940, 4.000], ["M9", 43.940, 8.000], ["M9", 105.380, 4.000], ["M9", 105.380, 8.000], ["M9", 93.092, 4.000], ["M9", 93.092, 8.000], ["M9", 154.532, 4.000], ["M9", 154.532, 8.000], ["M9", 142.244, 4.000], ["M9", 142.244, 8.000], ["M9", 203.684, 4.000], ["M9", 203.684, 8.000], ["M9", 252.836, 4.000], ["M9", 252.836, 8.000], ["M9", 301.988, 4.000], ["M9", 301.988, 8.000], ["M9", 7.076, 42.000], ["M9", 7.076, 46.000], ["M9", 7.076, 50.000], ["M9", 7.076, 54.000], ["M9", 7.076, 58.000], ["M9", 56.228, 42.000], ["M9", 56.228, 46.000], ["M9", 56.228, 50.000], ["M9", 56.228, 54.000], ["M9", 56.228, 58.000], ["M9", 43.940, 42.000], ["M9", 43.940, 46.000], ["M9", 43.940, 50.000], ["M9", 43.940, 54.000], ["M9", 43.940, 58.000], ["M9", 105.380, 42.000], ["M9", 105.380, 46.000], ["M9", 105.380, 50.000], ["M9", 105.380, 54.000], ["M9", 105.380, 58.000], ["M9", 93.092, 42.000], ["M9", 93.092, 46.000], ["M9", 93.092, 50.000], ["M9", 93.092, 54.000], ["M9", 93.092, 58.000], ["M9", 154.532, 42.000], ["M9", 154.532, 46.000], ["M9", 154.532, 50.000], ["M9", 154.532, 54.000], ["M9", 154.532, 58.000], ["M9", 142.244, 42.000], ["M9", 142.244, 46.000], ["M9", 142.244, 50.000], ["M9", 142.244, 54.000], ["M9", 142.244, 58.000], ["M9", 203.684, 42.000], ["M9", 203.684, 46.000], ["M9", 203.684, 50.000], ["M9", 203.684, 54.000], ["M9", 203.684, 58.000], ["M9", 252.836, 42.000], ["M9", 252.836, 46.000], ["M9", 252.836, 50.000], ["M9", 252.836, 54.000], ["M9", 252.836, 58.000], ["M9", 301.988, 42.000], ["M9", 301.988, 46.000], ["M9", 301.988, 50.000], ["M9", 301.988, 54.000], ["M9", 301.988, 58.000], ["M9", 7.076, 92.000], ["M9", 7.076, 96.000], ["M9", 7.076, 100.000], ["M9", 7.076, 104.000], ["M9", 7.076, 108.000], ["M9", 56.228, 92.000], ["M9", 56.228, 96.000], ["M9", 56.228, 100.000], ["M9", 56.228, 104.000], ["M9", 56.228, 108.000], ["M9", 43.940, 92.000], ["M9", 43.940, 96.000], ["M9", 43.940, 100.000], ["M9", 43.940, 104.000], ["M9", 43.940, 108.000], ["M9", 105.380, 92.000], ["M9", 105.380, 96.000], ["M9", 105.380, 100.000], ["M9", 105.380, 104.000], ["M9", 105.380, 108.000], ["M9", 93.092, 92.000], ["M9", 93.092, 96.000], ["M9", 93.092, 100.000], ["M9", 93.092, 104.000], ["M9", 93.092, 108.000], ["M9", 154.532, 92.000], ["M9", 154.532, 96.000], ["M9", 154.532, 100.000], ["M9", 154.532, 104.000], ["M9", 154.532, 108.000], ["M9", 142.244, 92.000], ["M9", 142.244, 96.000], ["M9", 142.244, 100.000], ["M9", 142.244, 104.000], ["M9", 142.244, 108.000], ["M9", 203.684, 92.000], ["M9", 203.684, 96.000], ["M9", 203.684, 100.000], ["M9", 203.684, 104.000], ["M9", 203.684, 108.000], ["M9", 252.836, 92.000], ["M9", 252.836, 96.000], ["M9", 252.836, 100.000], ["M9", 252.836, 104.000], ["M9", 252.836, 108.000], ["M9", 301.988, 92.000], ["M9", 301.988, 96.000], ["M9", 301.988, 100.000], ["M9", 301.988, 104.000], ["M9", 301.988, 108.000], ["M9", 7.076, 142.000], ["M9", 7.076, 146.000], ["M9", 7.076, 150.000], ["M9", 7.076, 154.000], ["M9", 7.076, 158.000], ["M9", 56.228, 142.000], ["M9", 56.228, 146.000], ["M9", 56.228, 150.000], ["M9", 56.228, 154.000], ["M9", 56.228, 158.000], ["M9", 43.940, 142.000], ["M9", 43.940, 146.000], ["M9", 43.940, 150.000], ["M9", 43.940, 154.000], ["M9", 43.940, 158.000], ["M9", 105.380, 142.000], ["M9", 105.380, 146.000], ["M9", 105.380, 150.000], ["M9", 105.380, 154.000], ["M9", 105.380, 158.000], ["M9", 93.092, 142.000], ["M9", 93.092, 146.000], ["M9", 93.092, 150.000], ["M9", 93.092, 154.000], ["M9", 93.092, 158.000], ["M9", 154.532, 142.000], ["M9", 154.532, 146.000], ["M9", 154.532, 150.000], ["M9", 154.532, 154.000], ["M9", 154.532, 158.000], ["M9", 142.244, 142.000], ["M9", 142.244, 146.000], ["M9", 142.244, 150.000], ["M9", 142.244, 154.000], ["M9", 142.244, 158.000], ["M9", 203.684, 142.000], ["M9", 203.684, 146.000], ["M9", 203.684, 150.000], ["M9", 203.684, 154.000], ["M9", 203.684, 158.000], ["M9", 252.836, 142.000], ["M9", 252.836, 146.000], ["M9", 252.836, 150.000], ["M9", 252.836, 154.000], ["M9", 252.836, 158.000], ["M9", 301.988, 142.000], ["M9", 301.988, 146.000], ["M9", 301.988, 150.000], ["M9", 301.988, 154.000], ["M9", 301.988, 158.000], ["M9", 7.076, 192.000], ["M9", 7.076, 196.000], ["M9", 7.076, 200.000], ["M9", 7.076, 204.000], ["M9", 7.076, 208.000], ["M9", 56.228, 192.000], ["M9", 56.228, 196.000], ["M9", 56.228, 200.000], ["M9", 56.228, 204.000], ["M9", 56.228, 208.000], ["M9", 43.940, 192.000], ["M9", 43.940, 196.000], ["M9", 43.940, 200.000], ["M9", 43.940, 204.000], ["M9", 43.940, 208.000], ["M9", 105.380, 192.000], ["M9", 105.380, 196.000], ["M9", 105.380, 200.000], ["M9", 105.380, 204.000], ["M9", 105.380, 208.000], ["M9", 93.092, 192.000], ["M9", 93.092, 196.000], ["M9", 93.092, 200.000], ["M9", 93.092, 204.000], ["M9", 93.092, 208.000], ["M9", 154.532, 192.000], ["M9", 154.532, 196.000], ["M9", 154.532, 200.000], ["M9", 154.532, 204.000], ["M9", 154.532, 208.000], ["M9", 142.244, 192.000], ["M9", 142.244, 196.000], ["M9", 142.244, 200.000], ["M9", 142.244, 204.000], ["M9", 142.244, 208.000], ["M9", 203.684, 192.000], ["M9", 203.684, 196.000], ["M9", 203.684, 200.000], ["M9", 203.684, 204.000], ["M9", 203.684, 208.000], ["M9", 252.836, 192.000], ["M9", 252.836, 196.000], ["M9", 252.836, 200.000], ["M9", 252.836, 204.000], ["M9", 252.836, 208.000], ["M9", 301.988, 192.000], ["M9", 301.988, 196.000], ["M9", 301.988, 200.000], ["M9", 301.988, 204.000], ["M9", 301.988, 208.000]]
