# written by scripts/bump_sources.py from the routed top level; run it again after the power grid changes
[power]
sources.VDD = [["M9", 32.560, 17.000], ["M9", 32.560, 21.000], ["M9", 32.560, 25.000], ["M9", 32.560, 29.000], ["M9", 32.560, 33.000], ["M9", 26.920, 17.000], ["M9", 26.920, 21.000], ["M9", 26.920, 25.000], ["M9", 26.920, 29.000], ["M9", 26.920, 33.000], ["M9", 21.280, 17.000], ["M9", 21.280, 21.000], ["M9", 21.280, 25.000], ["M9", 21.280, 29.000], ["M9", 21.280, 33.000], ["M9", 77.680, 17.000], ["M9", 77.680, 21.000], ["M9", 77.680, 25.000], ["M9", 77.680, 29.000], ["M9", 77.680, 33.000], ["M9", 72.040, 17.000], ["M9", 72.040, 21.000], ["M9", 72.040, 25.000], ["M9", 72.040, 29.000], ["M9", 72.040, 33.000], ["M9", 128.440, 17.000], ["M9", 128.440, 21.000], ["M9", 128.440, 25.000], ["M9", 128.440, 29.000], ["M9", 128.440, 33.000], ["M9", 122.800, 17.000], ["M9", 122.800, 21.000], ["M9", 122.800, 25.000], ["M9", 122.800, 29.000], ["M9", 122.800, 33.000], ["M9", 117.160, 17.000], ["M9", 117.160, 21.000], ["M9", 117.160, 25.000], ["M9", 117.160, 29.000], ["M9", 117.160, 33.000], ["M9", 179.200, 17.000], ["M9", 179.200, 21.000], ["M9", 179.200, 25.000], ["M9", 179.200, 29.000], ["M9", 179.200, 33.000], ["M9", 173.560, 17.000], ["M9", 173.560, 21.000], ["M9", 173.560, 25.000], ["M9", 173.560, 29.000], ["M9", 173.560, 33.000], ["M9", 167.920, 17.000], ["M9", 167.920, 21.000], ["M9", 167.920, 25.000], ["M9", 167.920, 29.000], ["M9", 167.920, 33.000], ["M9", 229.960, 17.000], ["M9", 229.960, 21.000], ["M9", 229.960, 25.000], ["M9", 229.960, 29.000], ["M9", 229.960, 33.000], ["M9", 224.320, 17.000], ["M9", 224.320, 21.000], ["M9", 224.320, 25.000], ["M9", 224.320, 29.000], ["M9", 224.320, 33.000], ["M9", 218.680, 17.000], ["M9", 218.680, 21.000], ["M9", 218.680, 25.000], ["M9", 218.680, 29.000], ["M9", 218.680, 33.000], ["M9", 280.720, 17.000], ["M9", 280.720, 21.000], ["M9", 280.720, 25.000], ["M9", 280.720, 29.000], ["M9", 280.720, 33.000], ["M9", 275.080, 17.000], ["M9", 275.080, 21.000], ["M9", 275.080, 25.000], ["M9", 275.080, 29.000], ["M9", 275.080, 33.000], ["M9", 269.440, 17.000], ["M9", 269.440, 21.000], ["M9", 269.440, 25.000], ["M9", 269.440, 29.000], ["M9", 269.440, 33.000], ["M9", 32.560, 67.000], ["M9", 32.560, 71.000], ["M9", 32.560, 75.000], ["M9", 32.560, 79.000], ["M9", 32.560, 83.000], ["M9", 26.920, 67.000], ["M9", 26.920, 71.000], ["M9", 26.920, 75.000], ["M9", 26.920, 79.000], ["M9", 26.920, 83.000], ["M9", 21.280, 67.000], ["M9", 21.280, 71.000], ["M9", 21.280, 75.000], ["M9", 21.280, 79.000], ["M9", 21.280, 83.000], ["M9", 77.680, 67.000], ["M9", 77.680, 71.000], ["M9", 77.680, 75.000], ["M9", 77.680, 79.000], ["M9", 77.680, 83.000], ["M9", 72.040, 67.000], ["M9", 72.040, 71.000], ["M9", 72.040, 75.000], ["M9", 72.040, 79.000], ["M9", 72.040, 83.000], ["M9", 128.440, 67.000], ["M9", 128.440, 71.000], ["M9", 128.440, 75.000], ["M9", 128.440, 79.000], ["M9", 128.440, 83.000], ["M9", 122.800, 67.000], ["M9", 122.800, 71.000], ["M9", 122.800, 75.000], ["M9", 122.800, 79.000], ["M9", 122.800, 83.000], ["M9", 117.160, 67.000], ["M9", 117.160, 71.000], ["M9", 117.160, 75.000], ["M9", 117.160, 79.000], ["M9", 117.160, 83.000], ["M9", 179.200, 67.000], ["M9", 179.200, 71.000], ["M9", 179.200, 75.000], ["M9", 179.200, 79.000], ["M9", 179.200, 83.000], ["M9", 173.560, 67.000], ["M9", 173.560, 71.000], ["M9", 173.560, 75.000], ["M9", 173.560, 79.000], ["M9", 173.560, 83.000], ["M9", 167.920, 67.000], ["M9", 167.920, 71.000], ["M9", 167.920, 75.000], ["M9", 167.920, 79.000], ["M9", 167.920, 83.000], ["M9", 229.960, 67.000], ["M9", 229.960, 71.000], ["M9", 229.960, 75.000], ["M9", 229.960, 79.000], ["M9", 229.960, 83.000], ["M9", 224.320, 67.000], ["M9", 224.320, 71.000], ["M9", 224.320, 75.000], ["M9", 224.320, 79.000], ["M9", 224.320, 83.000], ["M9", 218.680, 67.000], ["M9", 218.680, 71.000], ["M9", 218.680, 75.000], ["M9", 218.680, 79.000], ["M9", 218.680, 83.000], ["M9", 280.720, 67.000], ["M9", 280.720, 71.000], ["M9", 280.720, 75.000], ["M9", 280.720, 79.000], ["M9", 280.720, 83.000], ["M9", 275.080, 67.000], ["M9", 275.080, 71.000], ["M9", 275.080, 75.000], ["M9", 275.080, 79.000], ["M9", 275.080, 83.000], ["M9", 269.440, 67.000], ["M9", 269.440, 71.000], ["M9", 269.440, 75.000], ["M9", 269.440, 79.000], ["M9", 269.440, 83.000], ["M9", 32.560, 117.000], ["M9", 32.560, 121.000], ["M9", 32.560, 125.000], ["M9", 32.560, 129.000], ["M9", 32.560, 133.000], ["M9", 26.920, 117.000], ["M9", 26.920, 121.000], ["M9", 26.920, 125.000], ["M9", 26.920, 129.000], ["M9", 26.920, 133.000], ["M9", 21.280, 117.000], ["M9", 21.280, 121.000], ["M9", 21.280, 125.000], ["M9", 21.280, 129.000], ["M9", 21.280, 133.000], ["M9", 77.680, 117.000], ["M9", 77.680, 121.000], ["M9", 77.680, 125.000], ["M9", 77.680, 129.000], ["M9", 77.680, 133.000], ["M9", 72.040, 117.000], ["M9", 72.040, 121.000], ["M9", 72.040, 125.000], ["M9", 72.040, 129.000], ["M9", 72.040, 133.000], ["M9", 128.440, 117.000], ["M9", 128.440, 121.000], ["M9", 128.440, 125.000], ["M9", 128.440, 129.000], ["M9", 128.440, 133.000], ["M9", 122.800, 117.000], ["M9", 122.800, 121.000], ["M9", 122.800, 125.000], ["M9", 122.800, 129.000], ["M9", 122.800, 133.000], ["M9", 117.160, 117.000], ["M9", 117.160, 121.000], ["M9", 117.160, 125.000], ["M9", 117.160, 129.000], ["M9", 117.160, 133.000], ["M9", 179.200, 117.000], ["M9", 179.200, 121.000], ["M9", 179.200, 125.000], ["M9", 179.200, 129.000], ["M9", 179.200, 133.000], ["M9", 173.560, 117.000], ["M9", 173.560, 121.000], ["M9", 173.560, 125.000], ["M9", 173.560, 129.000], ["M9", 173.560, 133.000], ["M9", 167.920, 117.000], ["M9", 167.920, 121.000], ["M9", 167.920, 125.000], ["M9", 167.920, 129.000], ["M9", 167.920, 133.000], ["M9", 229.960, 117.000], ["M9", 229.960, 121.000], ["M9", 229.960, 125.000], ["M9", 229.960, 129.000], ["M9", 229.960, 133.000], ["M9", 224.320, 117.000], ["M9", 224.320, 121.000], ["M9", 224.320, 125.000], ["M9", 224.320, 129.000], ["M9", 224.320, 133.000], ["M9", 218.680, 117.000], ["M9", 218.680, 121.000], ["M9", 218.680, 125.000], ["M9", 218.680, 129.000], ["M9", 218.680, 133.000], ["M9", 280.720, 117.000], ["M9", 280.720, 121.000], ["M9", 280.720, 125.000], ["M9", 280.720, 129.000], ["M9", 280.720, 133.000], ["M9", 275.080, 117.000], ["M9", 275.080, 121.000], ["M9", 275.080, 125.000], ["M9", 275.080, 129.000], ["M9", 275.080, 133.000], ["M9", 269.440, 117.000], ["M9", 269.440, 121.000], ["M9", 269.440, 125.000], ["M9", 269.440, 129.000], ["M9", 269.440, 133.000], ["M9", 32.560, 167.000], ["M9", 32.560, 171.000], ["M9", 32.560, 175.000], ["M9", 32.560, 179.000], ["M9", 32.560, 183.000], ["M9", 26.920, 167.000], ["M9", 26.920, 171.000], ["M9", 26.920, 175.000], ["M9", 26.920, 179.000], ["M9", 26.920, 183.000], ["M9", 21.280, 167.000], ["M9", 21.280, 171.000], ["M9", 21.280, 175.000], ["M9", 21.280, 179.000], ["M9", 21.280, 183.000], ["M9", 77.680, 167.000], ["M9", 77.680, 171.000], ["M9", 77.680, 175.000], ["M9", 77.680, 179.000], ["M9", 77.680, 183.000], ["M9", 72.040, 167.000], ["M9", 72.040, 171.000], ["M9", 72.040, 175.000], ["M9", 72.040, 179.000], ["M9", 72.040, 183.000], ["M9", 128.440, 167.000], ["M9", 128.440, 171.000], ["M9", 128.440, 175.000], ["M9", 128.440, 179.000], ["M9", 128.440, 183.000], ["M9", 122.800, 167.000], ["M9", 122.800, 171.000], ["M9", 122.800, 175.000], ["M9", 122.800, 179.000], ["M9", 122.800, 183.000], ["M9", 117.160, 167.000], ["M9", 117.160, 171.000], ["M9", 117.160, 175.000], ["M9", 117.160, 179.000], ["M9", 117.160, 183.000], ["M9", 179.200, 167.000], ["M9", 179.200, 171.000], ["M9", 179.200, 175.000], ["M9", 179.200, 179.000], ["M9", 179.200, 183.000], ["M9", 173.560, 167.000], ["M9", 173.560, 171.000], ["M9", 173.560, 175.000], ["M9", 173.560, 179.000], ["M9", 173.560, 183.000], ["M9", 167.920, 167.000], ["M9", 167.920, 171.000], ["M9", 167.920, 175.000], ["M9", 167.920, 179.000], ["M9", 167.920, 183.000], ["M9", 229.960, 167.000], ["M9", 229.960, 171.000], ["M9", 229.960, 175.000], ["M9", 229.960, 179.000], ["M9", 229.960, 183.000], ["M9", 224.320, 167.000], ["M9", 224.320, 171.000], ["M9", 224.320, 175.000], ["M9", 224.320, 179.000], ["M9", 224.320, 183.000], ["M9", 218.680, 167.000], ["M9", 218.680, 171.000], ["M9", 218.680, 175.000], ["M9", 218.680, 179.000], ["M9", 218.680, 183.000], ["M9", 280.720, 167.000], ["M9", 280.720, 171.000], ["M9", 280.720, 175.000], ["M9", 280.720, 179.000], ["M9", 280.720, 183.000], ["M9", 275.080, 167.000], ["M9", 275.080, 171.000], ["M9", 275.080, 175.000], ["M9", 275.080, 179.000], ["M9", 275.080, 183.000], ["M9", 269.440, 167.000], ["M9", 269.440, 171.000], ["M9", 269.440, 175.000], ["M9", 269.440, 179.000], ["M9", 269.440, 183.000], ["M9", 32.560, 217.000], ["M9", 32.560, 221.000], ["M9", 32.560, 225.000], ["M9", 32.560, 229.000], ["M9", 32.560, 233.000], ["M9", 26.920, 217.000], ["M9", 26.920, 221.000], ["M9", 26.920, 225.000], ["M9", 26.920, 229.000], ["M9", 26.920, 233.000], ["M9", 21.280, 217.000], ["M9", 21.280, 221.000], ["M9", 21.280, 225.000], ["M9", 21.280, 229.000], ["M9", 21.280, 233.000], ["M9", 77.680, 217.000], ["M9", 77.680, 221.000], ["M9", 77.680, 225.000], ["M9", 77.680, 229.000], ["M9", 77.680, 233.000], ["M9", 72.040, 217.000], ["M9", 72.040, 221.000], ["M9", 72.040, 225.000], ["M9", 72.040, 229.000], ["M9", 72.040, 233.000], ["M9", 128.440, 217.000], ["M9", 128.440, 221.000], ["M9", 128.440, 225.000], ["M9", 128.440, 229.000], ["M9", 128.440, 233.000], ["M9", 122.800, 217.000], ["M9", 122.800, 221.000], ["M9", 122.800, 225.000], ["M9", 122.800, 229.000], ["M9", 122.800, 233.000], ["M9", 117.160, 217.000], ["M9", 117.160, 221.000], ["M9", 117.160, 225.000], ["M9", 117.160, 229.000], ["M9", 117.160, 233.000], ["M9", 179.200, 217.000], ["M9", 179.200, 221.000], ["M9", 179.200, 225.000], ["M9", 179.200, 229.000], ["M9", 179.200, 233.000], ["M9", 173.560, 217.000], ["M9", 173.560, 221.000], ["M9", 173.560, 225.000], ["M9", 173.560, 229.000], ["M9", 173.560, 233.000], ["M9", 167.920, 217.000], ["M9", 167.920, 221.000], ["M9", 167.920, 225.000], ["M9", 167.920, 229.000], ["M9", 167.920, 233.000], ["M9", 229.960, 217.000], ["M9", 229.960, 221.000], ["M9", 229.960, 225.000], ["M9", 229.960, 229.000], ["M9", 229.960, 233.000], ["M9", 224.320, 217.000], ["M9", 224.320, 221.000], ["M9", 224.320, 225.000], ["M9", 224.320, 229.000], ["M9", 224.320, 233.000], ["M9", 218.680, 217.000], ["M9", 218.680, 221.000], ["M9", 218.680, 225.000], ["M9", 218.680, 229.000], ["M9", 218.680, 233.000], ["M9", 280.720, 217.000], ["M9", 280.720, 221.000], ["M9", 280.720, 225.000], ["M9", 280.720, 229.000], ["M9", 280.720, 233.000], ["M9", 275.080, 217.000], ["M9", 275.080, 221.000], ["M9", 275.080, 225.000], ["M9", 275.080, 229.000], ["M9", 275.080, 233.000], ["M9", 269.440, 217.000], ["M9", 269.440, 221.000], ["M9", 269.440, 225.000], ["M9", 269.440, 229.000], ["M9", 269.440, 233.000]]
sources.VSS = [["M9", 7.180, 4.000], ["M9", 7.180, 8.000], ["M9", 1.540, 4.000], ["M9", 1.540, 8.000], ["M9", 57.940, 4.000], ["M9", 57.940, 8.000], ["M9", 52.300, 4.000], ["M9", 52.300, 8.000], ["M9", 46.660, 4.000], ["M9", 46.660, 8.000], ["M9", 103.060, 4.000], ["M9", 103.060, 8.000], ["M9", 97.420, 4.000], ["M9", 97.420, 8.000], ["M9", 153.820, 4.000], ["M9", 153.820, 8.000], ["M9", 148.180, 4.000], ["M9", 148.180, 8.000], ["M9", 142.540, 4.000], ["M9", 142.540, 8.000], ["M9", 204.580, 4.000], ["M9", 204.580, 8.000], ["M9", 198.940, 4.000], ["M9", 198.940, 8.000], ["M9", 193.300, 4.000], ["M9", 193.300, 8.000], ["M9", 255.340, 4.000], ["M9", 255.340, 8.000], ["M9", 249.700, 4.000], ["M9", 249.700, 8.000], ["M9", 244.060, 4.000], ["M9", 244.060, 8.000], ["M9", 306.100, 4.000], ["M9", 306.100, 8.000], ["M9", 300.460, 4.000], ["M9", 300.460, 8.000], ["M9", 294.820, 4.000], ["M9", 294.820, 8.000], ["M9", 7.180, 42.000], ["M9", 7.180, 46.000], ["M9", 7.180, 50.000], ["M9", 7.180, 54.000], ["M9", 7.180, 58.000], ["M9", 1.540, 42.000], ["M9", 1.540, 46.000], ["M9", 1.540, 50.000], ["M9", 1.540, 54.000], ["M9", 1.540, 58.000], ["M9", 57.940, 42.000], ["M9", 57.940, 46.000], ["M9", 57.940, 50.000], ["M9", 57.940, 54.000], ["M9", 57.940, 58.000], ["M9", 52.300, 42.000], ["M9", 52.300, 46.000], ["M9", 52.300, 50.000], ["M9", 52.300, 54.000], ["M9", 52.300, 58.000], ["M9", 46.660, 42.000], ["M9", 46.660, 46.000], ["M9", 46.660, 50.000], ["M9", 46.660, 54.000], ["M9", 46.660, 58.000], ["M9", 103.060, 42.000], ["M9", 103.060, 46.000], ["M9", 103.060, 50.000], ["M9", 103.060, 54.000], ["M9", 103.060, 58.000], ["M9", 97.420, 42.000], ["M9", 97.420, 46.000], ["M9", 97.420, 50.000], ["M9", 97.420, 54.000], ["M9", 97.420, 58.000], ["M9", 153.820, 42.000], ["M9", 153.820, 46.000], ["M9", 153.820, 50.000], ["M9", 153.820, 54.000], ["M9", 153.820, 58.000], ["M9", 148.180, 42.000], ["M9", 148.180, 46.000], ["M9", 148.180, 50.000], ["M9", 148.180, 54.000], ["M9", 148.180, 58.000], ["M9", 142.540, 42.000], ["M9", 142.540, 46.000], ["M9", 142.540, 50.000], ["M9", 142.540, 54.000], ["M9", 142.540, 58.000], ["M9", 204.580, 42.000], ["M9", 204.580, 46.000], ["M9", 204.580, 50.000], ["M9", 204.580, 54.000], ["M9", 204.580, 58.000], ["M9", 198.940, 42.000], ["M9", 198.940, 46.000], ["M9", 198.940, 50.000], ["M9", 198.940, 54.000], ["M9", 198.940, 58.000], ["M9", 193.300, 42.000], ["M9", 193.300, 46.000], ["M9", 193.300, 50.000], ["M9", 193.300, 54.000], ["M9", 193.300, 58.000], ["M9", 255.340, 42.000], ["M9", 255.340, 46.000], ["M9", 255.340, 50.000], ["M9", 255.340, 54.000], ["M9", 255.340, 58.000], ["M9", 249.700, 42.000], ["M9", 249.700, 46.000], ["M9", 249.700, 50.000], ["M9", 249.700, 54.000], ["M9", 249.700, 58.000], ["M9", 244.060, 42.000], ["M9", 244.060, 46.000], ["M9", 244.060, 50.000], ["M9", 244.060, 54.000], ["M9", 244.060, 58.000], ["M9", 306.100, 42.000], ["M9", 306.100, 46.000], ["M9", 306.100, 50.000], ["M9", 306.100, 54.000], ["M9", 306.100, 58.000], ["M9", 300.460, 42.000], ["M9", 300.460, 46.000], ["M9", 300.460, 50.000], ["M9", 300.460, 54.000], ["M9", 300.460, 58.000], ["M9", 294.820, 42.000], ["M9", 294.820, 46.000], ["M9", 294.820, 50.000], ["M9", 294.820, 54.000], ["M9", 294.820, 58.000], ["M9", 7.180, 92.000], ["M9", 7.180, 96.000], ["M9", 7.180, 100.000], ["M9", 7.180, 104.000], ["M9", 7.180, 108.000], ["M9", 1.540, 92.000], ["M9", 1.540, 96.000], ["M9", 1.540, 100.000], ["M9", 1.540, 104.000], ["M9", 1.540, 108.000], ["M9", 57.940, 92.000], ["M9", 57.940, 96.000], ["M9", 57.940, 100.000], ["M9", 57.940, 104.000], ["M9", 57.940, 108.000], ["M9", 52.300, 92.000], ["M9", 52.300, 96.000], ["M9", 52.300, 100.000], ["M9", 52.300, 104.000], ["M9", 52.300, 108.000], ["M9", 46.660, 92.000], ["M9", 46.660, 96.000], ["M9", 46.660, 100.000], ["M9", 46.660, 104.000], ["M9", 46.660, 108.000], ["M9", 103.060, 92.000], ["M9", 103.060, 96.000], ["M9", 103.060, 100.000], ["M9", 103.060, 104.000], ["M9", 103.060, 108.000], ["M9", 97.420, 92.000], ["M9", 97.420, 96.000], ["M9", 97.420, 100.000], ["M9", 97.420, 104.000], ["M9", 97.420, 108.000], ["M9", 153.820, 92.000], ["M9", 153.820, 96.000], ["M9", 153.820, 100.000], ["M9", 153.820, 104.000], ["M9", 153.820, 108.000], ["M9", 148.180, 92.000], ["M9", 148.180, 96.000], ["M9", 148.180, 100.000], ["M9", 148.180, 104.000], ["M9", 148.180, 108.000], ["M9", 142.540, 92.000], ["M9", 142.540, 96.000], ["M9", 142.540, 100.000], ["M9", 142.540, 104.000], ["M9", 142.540, 108.000], ["M9", 204.580, 92.000], ["M9", 204.580, 96.000], ["M9", 204.580, 100.000], ["M9", 204.580, 104.000], ["M9", 204.580, 108.000], ["M9", 198.940, 92.000], ["M9", 198.940, 96.000], ["M9", 198.940, 100.000], ["M9", 198.940, 104.000], ["M9", 198.940, 108.000], ["M9", 193.300, 92.000], ["M9", 193.300, 96.000], ["M9", 193.300, 100.000], ["M9", 193.300, 104.000], ["M9", 193.300, 108.000], ["M9", 255.340, 92.000], ["M9", 255.340, 96.000], ["M9", 255.340, 100.000], ["M9", 255.340, 104.000], ["M9", 255.340, 108.000], ["M9", 249.700, 92.000], ["M9", 249.700, 96.000], ["M9", 249.700, 100.000], ["M9", 249.700, 104.000], ["M9", 249.700, 108.000], ["M9", 244.060, 92.000], ["M9", 244.060, 96.000], ["M9", 244.060, 100.000], ["M9", 244.060, 104.000], ["M9", 244.060, 108.000], ["M9", 306.100, 92.000], ["M9", 306.100, 96.000], ["M9", 306.100, 100.000], ["M9", 306.100, 104.000], ["M9", 306.100, 108.000], ["M9", 300.460, 92.000], ["M9", 300.460, 96.000], ["M9", 300.460, 100.000], ["M9", 300.460, 104.000], ["M9", 300.460, 108.000], ["M9", 294.820, 92.000], ["M9", 294.820, 96.000], ["M9", 294.820, 100.000], ["M9", 294.820, 104.000], ["M9", 294.820, 108.000], ["M9", 7.180, 142.000], ["M9", 7.180, 146.000], ["M9", 7.180, 150.000], ["M9", 7.180, 154.000], ["M9", 7.180, 158.000], ["M9", 1.540, 142.000], ["M9", 1.540, 146.000], ["M9", 1.540, 150.000], ["M9", 1.540, 154.000], ["M9", 1.540, 158.000], ["M9", 57.940, 142.000], ["M9", 57.940, 146.000], ["M9", 57.940, 150.000], ["M9", 57.940, 154.000], ["M9", 57.940, 158.000], ["M9", 52.300, 142.000], ["M9", 52.300, 146.000], ["M9", 52.300, 150.000], ["M9", 52.300, 154.000], ["M9", 52.300, 158.000], ["M9", 46.660, 142.000], ["M9", 46.660, 146.000], ["M9", 46.660, 150.000], ["M9", 46.660, 154.000], ["M9", 46.660, 158.000], ["M9", 103.060, 142.000], ["M9", 103.060, 146.000], ["M9", 103.060, 150.000], ["M9", 103.060, 154.000], ["M9", 103.060, 158.000], ["M9", 97.420, 142.000], ["M9", 97.420, 146.000], ["M9", 97.420, 150.000], ["M9", 97.420, 154.000], ["M9", 97.420, 158.000], ["M9", 153.820, 142.000], ["M9", 153.820, 146.000], ["M9", 153.820, 150.000], ["M9", 153.820, 154.000], ["M9", 153.820, 158.000], ["M9", 148.180, 142.000], ["M9", 148.180, 146.000], ["M9", 148.180, 150.000], ["M9", 148.180, 154.000], ["M9", 148.180, 158.000], ["M9", 142.540, 142.000], ["M9", 142.540, 146.000], ["M9", 142.540, 150.000], ["M9", 142.540, 154.000], ["M9", 142.540, 158.000], ["M9", 204.580, 142.000], ["M9", 204.580, 146.000], ["M9", 204.580, 150.000], ["M9", 204.580, 154.000], ["M9", 204.580, 158.000], ["M9", 198.940, 142.000], ["M9", 198.940, 146.000], ["M9", 198.940, 150.000], ["M9", 198.940, 154.000], ["M9", 198.940, 158.000], ["M9", 193.300, 142.000], ["M9", 193.300, 146.000], ["M9", 193.300, 150.000], ["M9", 193.300, 154.000], ["M9", 193.300, 158.000], ["M9", 255.340, 142.000], ["M9", 255.340, 146.000], ["M9", 255.340, 150.000], ["M9", 255.340, 154.000], ["M9", 255.340, 158.000], ["M9", 249.700, 142.000], ["M9", 249.700, 146.000], ["M9", 249.700, 150.000], ["M9", 249.700, 154.000], ["M9", 249.700, 158.000], ["M9", 244.060, 142.000], ["M9", 244.060, 146.000], ["M9", 244.060, 150.000], ["M9", 244.060, 154.000], ["M9", 244.060, 158.000], ["M9", 306.100, 142.000], ["M9", 306.100, 146.000], ["M9", 306.100, 150.000], ["M9", 306.100, 154.000], ["M9", 306.100, 158.000], ["M9", 300.460, 142.000], ["M9", 300.460, 146.000], ["M9", 300.460, 150.000], ["M9", 300.460, 154.000], ["M9", 300.460, 158.000], ["M9", 294.820, 142.000], ["M9", 294.820, 146.000], ["M9", 294.820, 150.000], ["M9", 294.820, 154.000], ["M9", 294.820, 158.000], ["M9", 7.180, 192.000], ["M9", 7.180, 196.000], ["M9", 7.180, 200.000], ["M9", 7.180, 204.000], ["M9", 7.180, 208.000], ["M9", 1.540, 192.000], ["M9", 1.540, 196.000], ["M9", 1.540, 200.000], ["M9", 1.540, 204.000], ["M9", 1.540, 208.000], ["M9", 57.940, 192.000], ["M9", 57.940, 196.000], ["M9", 57.940, 200.000], ["M9", 57.940, 204.000], ["M9", 57.940, 208.000], ["M9", 52.300, 192.000], ["M9", 52.300, 196.000], ["M9", 52.300, 200.000], ["M9", 52.300, 204.000], ["M9", 52.300, 208.000], ["M9", 46.660, 192.000], ["M9", 46.660, 196.000], ["M9", 46.660, 200.000], ["M9", 46.660, 204.000], ["M9", 46.660, 208.000], ["M9", 103.060, 192.000], ["M9", 103.060, 196.000], ["M9", 103.060, 200.000], ["M9", 103.060, 204.000], ["M9", 103.060, 208.000], ["M9", 97.420, 192.000], ["M9", 97.420, 196.000], ["M9", 97.420, 200.000], ["M9", 97.420, 204.000], ["M9", 97.420, 208.000], ["M9", 153.820, 192.000], ["M9", 153.820, 196.000], ["M9", 153.820, 200.000], ["M9", 153.820, 204.000], ["M9", 153.820, 208.000], ["M9", 148.180, 192.000], ["M9", 148.180, 196.000], ["M9", 148.180, 200.000], ["M9", 148.180, 204.000], ["M9", 148.180, 208.000], ["M9", 142.540, 192.000], ["M9", 142.540, 196.000], ["M9", 142.540, 200.000], ["M9", 142.540, 204.000], ["M9", 142.540, 208.000], ["M9", 204.580, 192.000], ["M9", 204.580, 196.000], ["M9", 204.580, 200.000], ["M9", 204.580, 204.000], ["M9", 204.580, 208.000], ["M9", 198.940, 192.000], ["M9", 198.940, 196.000], ["M9", 198.940, 200.000], ["M9", 198.940, 204.000], ["M9", 198.940, 208.000], ["M9", 193.300, 192.000], ["M9", 193.300, 196.000], ["M9", 193.300, 200.000], ["M9", 193.300, 204.000], ["M9", 193.300, 208.000], ["M9", 255.340, 192.000], ["M9", 255.340, 196.000], ["M9", 255.340, 200.000], ["M9", 255.340, 204.000], ["M9", 255.340, 208.000], ["M9", 249.700, 192.000], ["M9", 249.700, 196.000], ["M9", 249.700, 200.000], ["M9", 249.700, 204.000], ["M9", 249.700, 208.000], ["M9", 244.060, 192.000], ["M9", 244.060, 196.000], ["M9", 244.060, 200.000], ["M9", 244.060, 204.000], ["M9", 244.060, 208.000], ["M9", 306.100, 192.000], ["M9", 306.100, 196.000], ["M9", 306.100, 200.000], ["M9", 306.100, 204.000], ["M9", 306.100, 208.000], ["M9", 300.460, 192.000], ["M9", 300.460, 196.000], ["M9", 300.460, 200.000], ["M9", 300.460, 204.000], ["M9", 300.460, 208.000], ["M9", 294.820, 192.000], ["M9", 294.820, 196.000], ["M9", 294.820, 200.000], ["M9", 294.820, 204.000], ["M9", 294.820, 208.000]]
