# POWER
# Feed points from the top's power grid stage (its power_sources.toml): every M9 strap of a
# rail under each 16 um bump of that rail, at points 1.6 um apart along the pad, on the
# 25 um by 50 um array centred on the die.
[power]
sources.VDD = [["M9", 18.680, 23.395], ["M9", 18.680, 24.995], ["M9", 18.680, 26.595], ["M9", 18.680, 28.195], ["M9", 18.680, 29.795], ["M9", 18.680, 31.395], ["M9", 18.680, 32.995], ["M9", 18.680, 34.595], ["M9", 18.680, 36.195], ["M9", 18.680, 37.795], ["M9", 12.280, 23.395], ["M9", 12.280, 24.995], ["M9", 12.280, 26.595], ["M9", 12.280, 28.195], ["M9", 12.280, 29.795], ["M9", 12.280, 31.395], ["M9", 12.280, 32.995], ["M9", 12.280, 34.595], ["M9", 12.280, 36.195], ["M9", 12.280, 37.795], ["M9", 69.880, 23.395], ["M9", 69.880, 24.995], ["M9", 69.880, 26.595], ["M9", 69.880, 28.195], ["M9", 69.880, 29.795], ["M9", 69.880, 31.395], ["M9", 69.880, 32.995], ["M9", 69.880, 34.595], ["M9", 69.880, 36.195], ["M9", 69.880, 37.795], ["M9", 63.480, 23.395], ["M9", 63.480, 24.995], ["M9", 63.480, 26.595], ["M9", 63.480, 28.195], ["M9", 63.480, 29.795], ["M9", 63.480, 31.395], ["M9", 63.480, 32.995], ["M9", 63.480, 34.595], ["M9", 63.480, 36.195], ["M9", 63.480, 37.795], ["M9", 57.080, 23.395], ["M9", 57.080, 24.995], ["M9", 57.080, 26.595], ["M9", 57.080, 28.195], ["M9", 57.080, 29.795], ["M9", 57.080, 31.395], ["M9", 57.080, 32.995], ["M9", 57.080, 34.595], ["M9", 57.080, 36.195], ["M9", 57.080, 37.795], ["M9", 121.080, 23.395], ["M9", 121.080, 24.995], ["M9", 121.080, 26.595], ["M9", 121.080, 28.195], ["M9", 121.080, 29.795], ["M9", 121.080, 31.395], ["M9", 121.080, 32.995], ["M9", 121.080, 34.595], ["M9", 121.080, 36.195], ["M9", 121.080, 37.795], ["M9", 114.680, 23.395], ["M9", 114.680, 24.995], ["M9", 114.680, 26.595], ["M9", 114.680, 28.195], ["M9", 114.680, 29.795], ["M9", 114.680, 31.395], ["M9", 114.680, 32.995], ["M9", 114.680, 34.595], ["M9", 114.680, 36.195], ["M9", 114.680, 37.795], ["M9", 108.280, 23.395], ["M9", 108.280, 24.995], ["M9", 108.280, 26.595], ["M9", 108.280, 28.195], ["M9", 108.280, 29.795], ["M9", 108.280, 31.395], ["M9", 108.280, 32.995], ["M9", 108.280, 34.595], ["M9", 108.280, 36.195], ["M9", 108.280, 37.795], ["M9", 165.880, 23.395], ["M9", 165.880, 24.995], ["M9", 165.880, 26.595], ["M9", 165.880, 28.195], ["M9", 165.880, 29.795], ["M9", 165.880, 31.395], ["M9", 165.880, 32.995], ["M9", 165.880, 34.595], ["M9", 165.880, 36.195], ["M9", 165.880, 37.795], ["M9", 159.480, 23.395], ["M9", 159.480, 24.995], ["M9", 159.480, 26.595], ["M9", 159.480, 28.195], ["M9", 159.480, 29.795], ["M9", 159.480, 31.395], ["M9", 159.480, 32.995], ["M9", 159.480, 34.595], ["M9", 159.480, 36.195], ["M9", 159.480, 37.795], ["M9", 217.080, 23.395], ["M9", 217.080, 24.995], ["M9", 217.080, 26.595], ["M9", 217.080, 28.195], ["M9", 217.080, 29.795], ["M9", 217.080, 31.395], ["M9", 217.080, 32.995], ["M9", 217.080, 34.595], ["M9", 217.080, 36.195], ["M9", 217.080, 37.795], ["M9", 210.680, 23.395], ["M9", 210.680, 24.995], ["M9", 210.680, 26.595], ["M9", 210.680, 28.195], ["M9", 210.680, 29.795], ["M9", 210.680, 31.395], ["M9", 210.680, 32.995], ["M9", 210.680, 34.595], ["M9", 210.680, 36.195], ["M9", 210.680, 37.795], ["M9", 268.280, 23.395], ["M9", 268.280, 24.995], ["M9", 268.280, 26.595], ["M9", 268.280, 28.195], ["M9", 268.280, 29.795], ["M9", 268.280, 31.395], ["M9", 268.280, 32.995], ["M9", 268.280, 34.595], ["M9", 268.280, 36.195], ["M9", 268.280, 37.795], ["M9", 261.880, 23.395], ["M9", 261.880, 24.995], ["M9", 261.880, 26.595], ["M9", 261.880, 28.195], ["M9", 261.880, 29.795], ["M9", 261.880, 31.395], ["M9", 261.880, 32.995], ["M9", 261.880, 34.595], ["M9", 261.880, 36.195], ["M9", 261.880, 37.795], ["M9", 319.480, 23.395], ["M9", 319.480, 24.995], ["M9", 319.480, 26.595], ["M9", 319.480, 28.195], ["M9", 319.480, 29.795], ["M9", 319.480, 31.395], ["M9", 319.480, 32.995], ["M9", 319.480, 34.595], ["M9", 319.480, 36.195], ["M9", 319.480, 37.795], ["M9", 313.080, 23.395], ["M9", 313.080, 24.995], ["M9", 313.080, 26.595], ["M9", 313.080, 28.195], ["M9", 313.080, 29.795], ["M9", 313.080, 31.395], ["M9", 313.080, 32.995], ["M9", 313.080, 34.595], ["M9", 313.080, 36.195], ["M9", 313.080, 37.795], ["M9", 306.680, 23.395], ["M9", 306.680, 24.995], ["M9", 306.680, 26.595], ["M9", 306.680, 28.195], ["M9", 306.680, 29.795], ["M9", 306.680, 31.395], ["M9", 306.680, 32.995], ["M9", 306.680, 34.595], ["M9", 306.680, 36.195], ["M9", 306.680, 37.795], ["M9", 370.680, 23.395], ["M9", 370.680, 24.995], ["M9", 370.680, 26.595], ["M9", 370.680, 28.195], ["M9", 370.680, 29.795], ["M9", 370.680, 31.395], ["M9", 370.680, 32.995], ["M9", 370.680, 34.595], ["M9", 370.680, 36.195], ["M9", 370.680, 37.795], ["M9", 364.280, 23.395], ["M9", 364.280, 24.995], ["M9", 364.280, 26.595], ["M9", 364.280, 28.195], ["M9", 364.280, 29.795], ["M9", 364.280, 31.395], ["M9", 364.280, 32.995], ["M9", 364.280, 34.595], ["M9", 364.280, 36.195], ["M9", 364.280, 37.795], ["M9", 357.880, 23.395], ["M9", 357.880, 24.995], ["M9", 357.880, 26.595], ["M9", 357.880, 28.195], ["M9", 357.880, 29.795], ["M9", 357.880, 31.395], ["M9", 357.880, 32.995], ["M9", 357.880, 34.595], ["M9", 357.880, 36.195], ["M9", 357.880, 37.795], ["M9", 44.280, 73.395], ["M9", 44.280, 74.995], ["M9", 44.280, 76.595], ["M9", 44.280, 78.195], ["M9", 44.280, 79.795], ["M9", 44.280, 81.395], ["M9", 44.280, 82.995], ["M9", 44.280, 84.595], ["M9", 44.280, 86.195], ["M9", 44.280, 87.795], ["M9", 37.880, 73.395], ["M9", 37.880, 74.995], ["M9", 37.880, 76.595], ["M9", 37.880, 78.195], ["M9", 37.880, 79.795], ["M9", 37.880, 81.395], ["M9", 37.880, 82.995], ["M9", 37.880, 84.595], ["M9", 37.880, 86.195], ["M9", 37.880, 87.795], ["M9", 31.480, 73.395], ["M9", 31.480, 74.995], ["M9", 31.480, 76.595], ["M9", 31.480, 78.195], ["M9", 31.480, 79.795], ["M9", 31.480, 81.395], ["M9", 31.480, 82.995], ["M9", 31.480, 84.595], ["M9", 31.480, 86.195], ["M9", 31.480, 87.795], ["M9", 95.480, 73.395], ["M9", 95.480, 74.995], ["M9", 95.480, 76.595], ["M9", 95.480, 78.195], ["M9", 95.480, 79.795], ["M9", 95.480, 81.395], ["M9", 95.480, 82.995], ["M9", 95.480, 84.595], ["M9", 95.480, 86.195], ["M9", 95.480, 87.795], ["M9", 89.080, 73.395], ["M9", 89.080, 74.995], ["M9", 89.080, 76.595], ["M9", 89.080, 78.195], ["M9", 89.080, 79.795], ["M9", 89.080, 81.395], ["M9", 89.080, 82.995], ["M9", 89.080, 84.595], ["M9", 89.080, 86.195], ["M9", 89.080, 87.795], ["M9", 82.680, 73.395], ["M9", 82.680, 74.995], ["M9", 82.680, 76.595], ["M9", 82.680, 78.195], ["M9", 82.680, 79.795], ["M9", 82.680, 81.395], ["M9", 82.680, 82.995], ["M9", 82.680, 84.595], ["M9", 82.680, 86.195], ["M9", 82.680, 87.795], ["M9", 146.680, 73.395], ["M9", 146.680, 74.995], ["M9", 146.680, 76.595], ["M9", 146.680, 78.195], ["M9", 146.680, 79.795], ["M9", 146.680, 81.395], ["M9", 146.680, 82.995], ["M9", 146.680, 84.595], ["M9", 146.680, 86.195], ["M9", 146.680, 87.795], ["M9", 140.280, 73.395], ["M9", 140.280, 74.995], ["M9", 140.280, 76.595], ["M9", 140.280, 78.195], ["M9", 140.280, 79.795], ["M9", 140.280, 81.395], ["M9", 140.280, 82.995], ["M9", 140.280, 84.595], ["M9", 140.280, 86.195], ["M9", 140.280, 87.795], ["M9", 133.880, 73.395], ["M9", 133.880, 74.995], ["M9", 133.880, 76.595], ["M9", 133.880, 78.195], ["M9", 133.880, 79.795], ["M9", 133.880, 81.395], ["M9", 133.880, 82.995], ["M9", 133.880, 84.595], ["M9", 133.880, 86.195], ["M9", 133.880, 87.795], ["M9", 191.480, 73.395], ["M9", 191.480, 74.995], ["M9", 191.480, 76.595], ["M9", 191.480, 78.195], ["M9", 191.480, 79.795], ["M9", 191.480, 81.395], ["M9", 191.480, 82.995], ["M9", 191.480, 84.595], ["M9", 191.480, 86.195], ["M9", 191.480, 87.795], ["M9", 185.080, 73.395], ["M9", 185.080, 74.995], ["M9", 185.080, 76.595], ["M9", 185.080, 78.195], ["M9", 185.080, 79.795], ["M9", 185.080, 81.395], ["M9", 185.080, 82.995], ["M9", 185.080, 84.595], ["M9", 185.080, 86.195], ["M9", 185.080, 87.795], ["M9", 242.680, 73.395], ["M9", 242.680, 74.995], ["M9", 242.680, 76.595], ["M9", 242.680, 78.195], ["M9", 242.680, 79.795], ["M9", 242.680, 81.395], ["M9", 242.680, 82.995], ["M9", 242.680, 84.595], ["M9", 242.680, 86.195], ["M9", 242.680, 87.795], ["M9", 236.280, 73.395], ["M9", 236.280, 74.995], ["M9", 236.280, 76.595], ["M9", 236.280, 78.195], ["M9", 236.280, 79.795], ["M9", 236.280, 81.395], ["M9", 236.280, 82.995], ["M9", 236.280, 84.595], ["M9", 236.280, 86.195], ["M9", 236.280, 87.795], ["M9", 293.880, 73.395], ["M9", 293.880, 74.995], ["M9", 293.880, 76.595], ["M9", 293.880, 78.195], ["M9", 293.880, 79.795], ["M9", 293.880, 81.395], ["M9", 293.880, 82.995], ["M9", 293.880, 84.595], ["M9", 293.880, 86.195], ["M9", 293.880, 87.795], ["M9", 287.480, 73.395], ["M9", 287.480, 74.995], ["M9", 287.480, 76.595], ["M9", 287.480, 78.195], ["M9", 287.480, 79.795], ["M9", 287.480, 81.395], ["M9", 287.480, 82.995], ["M9", 287.480, 84.595], ["M9", 287.480, 86.195], ["M9", 287.480, 87.795], ["M9", 281.080, 73.395], ["M9", 281.080, 74.995], ["M9", 281.080, 76.595], ["M9", 281.080, 78.195], ["M9", 281.080, 79.795], ["M9", 281.080, 81.395], ["M9", 281.080, 82.995], ["M9", 281.080, 84.595], ["M9", 281.080, 86.195], ["M9", 281.080, 87.795], ["M9", 345.080, 73.395], ["M9", 345.080, 74.995], ["M9", 345.080, 76.595], ["M9", 345.080, 78.195], ["M9", 345.080, 79.795], ["M9", 345.080, 81.395], ["M9", 345.080, 82.995], ["M9", 345.080, 84.595], ["M9", 345.080, 86.195], ["M9", 345.080, 87.795], ["M9", 338.680, 73.395], ["M9", 338.680, 74.995], ["M9", 338.680, 76.595], ["M9", 338.680, 78.195], ["M9", 338.680, 79.795], ["M9", 338.680, 81.395], ["M9", 338.680, 82.995], ["M9", 338.680, 84.595], ["M9", 338.680, 86.195], ["M9", 338.680, 87.795], ["M9", 332.280, 73.395], ["M9", 332.280, 74.995], ["M9", 332.280, 76.595], ["M9", 332.280, 78.195], ["M9", 332.280, 79.795], ["M9", 332.280, 81.395], ["M9", 332.280, 82.995], ["M9", 332.280, 84.595], ["M9", 332.280, 86.195], ["M9", 332.280, 87.795], ["M9", 396.280, 73.395], ["M9", 396.280, 74.995], ["M9", 396.280, 76.595], ["M9", 396.280, 78.195], ["M9", 396.280, 79.795], ["M9", 396.280, 81.395], ["M9", 396.280, 82.995], ["M9", 396.280, 84.595], ["M9", 396.280, 86.195], ["M9", 396.280, 87.795], ["M9", 389.880, 73.395], ["M9", 389.880, 74.995], ["M9", 389.880, 76.595], ["M9", 389.880, 78.195], ["M9", 389.880, 79.795], ["M9", 389.880, 81.395], ["M9", 389.880, 82.995], ["M9", 389.880, 84.595], ["M9", 389.880, 86.195], ["M9", 389.880, 87.795], ["M9", 383.480, 73.395], ["M9", 383.480, 74.995], ["M9", 383.480, 76.595], ["M9", 383.480, 78.195], ["M9", 383.480, 79.795], ["M9", 383.480, 81.395], ["M9", 383.480, 82.995], ["M9", 383.480, 84.595], ["M9", 383.480, 86.195], ["M9", 383.480, 87.795], ["M9", 18.680, 123.395], ["M9", 18.680, 124.995], ["M9", 18.680, 126.595], ["M9", 18.680, 128.195], ["M9", 18.680, 129.795], ["M9", 18.680, 131.395], ["M9", 18.680, 132.995], ["M9", 18.680, 134.595], ["M9", 18.680, 136.195], ["M9", 18.680, 137.795], ["M9", 12.280, 123.395], ["M9", 12.280, 124.995], ["M9", 12.280, 126.595], ["M9", 12.280, 128.195], ["M9", 12.280, 129.795], ["M9", 12.280, 131.395], ["M9", 12.280, 132.995], ["M9", 12.280, 134.595], ["M9", 12.280, 136.195], ["M9", 12.280, 137.795], ["M9", 69.880, 123.395], ["M9", 69.880, 124.995], ["M9", 69.880, 126.595], ["M9", 69.880, 128.195], ["M9", 69.880, 129.795], ["M9", 69.880, 131.395], ["M9", 69.880, 132.995], ["M9", 69.880, 134.595], ["M9", 69.880, 136.195], ["M9", 69.880, 137.795], ["M9", 63.480, 123.395], ["M9", 63.480, 124.995], ["M9", 63.480, 126.595], ["M9", 63.480, 128.195], ["M9", 63.480, 129.795], ["M9", 63.480, 131.395], ["M9", 63.480, 132.995], ["M9", 63.480, 134.595], ["M9", 63.480, 136.195], ["M9", 63.480, 137.795], ["M9", 57.080, 123.395], ["M9", 57.080, 124.995], ["M9", 57.080, 126.595], ["M9", 57.080, 128.195], ["M9", 57.080, 129.795], ["M9", 57.080, 131.395], ["M9", 57.080, 132.995], ["M9", 57.080, 134.595], ["M9", 57.080, 136.195], ["M9", 57.080, 137.795], ["M9", 121.080, 123.395], ["M9", 121.080, 124.995], ["M9", 121.080, 126.595], ["M9", 121.080, 128.195], ["M9", 121.080, 129.795], ["M9", 121.080, 131.395], ["M9", 121.080, 132.995], ["M9", 121.080, 134.595], ["M9", 121.080, 136.195], ["M9", 121.080, 137.795], ["M9", 114.680, 123.395], ["M9", 114.680, 124.995], ["M9", 114.680, 126.595], ["M9", 114.680, 128.195], ["M9", 114.680, 129.795], ["M9", 114.680, 131.395], ["M9", 114.680, 132.995], ["M9", 114.680, 134.595], ["M9", 114.680, 136.195], ["M9", 114.680, 137.795], ["M9", 108.280, 123.395], ["M9", 108.280, 124.995], ["M9", 108.280, 126.595], ["M9", 108.280, 128.195], ["M9", 108.280, 129.795], ["M9", 108.280, 131.395], ["M9", 108.280, 132.995], ["M9", 108.280, 134.595], ["M9", 108.280, 136.195], ["M9", 108.280, 137.795], ["M9", 165.880, 123.395], ["M9", 165.880, 124.995], ["M9", 165.880, 126.595], ["M9", 165.880, 128.195], ["M9", 165.880, 129.795], ["M9", 165.880, 131.395], ["M9", 165.880, 132.995], ["M9", 165.880, 134.595], ["M9", 165.880, 136.195], ["M9", 165.880, 137.795], ["M9", 159.480, 123.395], ["M9", 159.480, 124.995], ["M9", 159.480, 126.595], ["M9", 159.480, 128.195], ["M9", 159.480, 129.795], ["M9", 159.480, 131.395], ["M9", 159.480, 132.995], ["M9", 159.480, 134.595], ["M9", 159.480, 136.195], ["M9", 159.480, 137.795], ["M9", 217.080, 123.395], ["M9", 217.080, 124.995], ["M9", 217.080, 126.595], ["M9", 217.080, 128.195], ["M9", 217.080, 129.795], ["M9", 217.080, 131.395], ["M9", 217.080, 132.995], ["M9", 217.080, 134.595], ["M9", 217.080, 136.195], ["M9", 217.080, 137.795], ["M9", 210.680, 123.395], ["M9", 210.680, 124.995], ["M9", 210.680, 126.595], ["M9", 210.680, 128.195], ["M9", 210.680, 129.795], ["M9", 210.680, 131.395], ["M9", 210.680, 132.995], ["M9", 210.680, 134.595], ["M9", 210.680, 136.195], ["M9", 210.680, 137.795], ["M9", 268.280, 123.395], ["M9", 268.280, 124.995], ["M9", 268.280, 126.595], ["M9", 268.280, 128.195], ["M9", 268.280, 129.795], ["M9", 268.280, 131.395], ["M9", 268.280, 132.995], ["M9", 268.280, 134.595], ["M9", 268.280, 136.195], ["M9", 268.280, 137.795], ["M9", 261.880, 123.395], ["M9", 261.880, 124.995], ["M9", 261.880, 126.595], ["M9", 261.880, 128.195], ["M9", 261.880, 129.795], ["M9", 261.880, 131.395], ["M9", 261.880, 132.995], ["M9", 261.880, 134.595], ["M9", 261.880, 136.195], ["M9", 261.880, 137.795], ["M9", 319.480, 123.395], ["M9", 319.480, 124.995], ["M9", 319.480, 126.595], ["M9", 319.480, 128.195], ["M9", 319.480, 129.795], ["M9", 319.480, 131.395], ["M9", 319.480, 132.995], ["M9", 319.480, 134.595], ["M9", 319.480, 136.195], ["M9", 319.480, 137.795], ["M9", 313.080, 123.395], ["M9", 313.080, 124.995], ["M9", 313.080, 126.595], ["M9", 313.080, 128.195], ["M9", 313.080, 129.795], ["M9", 313.080, 131.395], ["M9", 313.080, 132.995], ["M9", 313.080, 134.595], ["M9", 313.080, 136.195], ["M9", 313.080, 137.795], ["M9", 306.680, 123.395], ["M9", 306.680, 124.995], ["M9", 306.680, 126.595], ["M9", 306.680, 128.195], ["M9", 306.680, 129.795], ["M9", 306.680, 131.395], ["M9", 306.680, 132.995], ["M9", 306.680, 134.595], ["M9", 306.680, 136.195], ["M9", 306.680, 137.795], ["M9", 370.680, 123.395], ["M9", 370.680, 124.995], ["M9", 370.680, 126.595], ["M9", 370.680, 128.195], ["M9", 370.680, 129.795], ["M9", 370.680, 131.395], ["M9", 370.680, 132.995], ["M9", 370.680, 134.595], ["M9", 370.680, 136.195], ["M9", 370.680, 137.795], ["M9", 364.280, 123.395], ["M9", 364.280, 124.995], ["M9", 364.280, 126.595], ["M9", 364.280, 128.195], ["M9", 364.280, 129.795], ["M9", 364.280, 131.395], ["M9", 364.280, 132.995], ["M9", 364.280, 134.595], ["M9", 364.280, 136.195], ["M9", 364.280, 137.795], ["M9", 357.880, 123.395], ["M9", 357.880, 124.995], ["M9", 357.880, 126.595], ["M9", 357.880, 128.195], ["M9", 357.880, 129.795], ["M9", 357.880, 131.395], ["M9", 357.880, 132.995], ["M9", 357.880, 134.595], ["M9", 357.880, 136.195], ["M9", 357.880, 137.795]]
sources.VSS = [["M9", 41.080, 23.395], ["M9", 41.080, 24.995], ["M9", 41.080, 26.595], ["M9", 41.080, 28.195], ["M9", 41.080, 29.795], ["M9", 41.080, 31.395], ["M9", 41.080, 32.995], ["M9", 41.080, 34.595], ["M9", 41.080, 36.195], ["M9", 41.080, 37.795], ["M9", 34.680, 23.395], ["M9", 34.680, 24.995], ["M9", 34.680, 26.595], ["M9", 34.680, 28.195], ["M9", 34.680, 29.795], ["M9", 34.680, 31.395], ["M9", 34.680, 32.995], ["M9", 34.680, 34.595], ["M9", 34.680, 36.195], ["M9", 34.680, 37.795], ["M9", 92.280, 23.395], ["M9", 92.280, 24.995], ["M9", 92.280, 26.595], ["M9", 92.280, 28.195], ["M9", 92.280, 29.795], ["M9", 92.280, 31.395], ["M9", 92.280, 32.995], ["M9", 92.280, 34.595], ["M9", 92.280, 36.195], ["M9", 92.280, 37.795], ["M9", 85.880, 23.395], ["M9", 85.880, 24.995], ["M9", 85.880, 26.595], ["M9", 85.880, 28.195], ["M9", 85.880, 29.795], ["M9", 85.880, 31.395], ["M9", 85.880, 32.995], ["M9", 85.880, 34.595], ["M9", 85.880, 36.195], ["M9", 85.880, 37.795], ["M9", 143.480, 23.395], ["M9", 143.480, 24.995], ["M9", 143.480, 26.595], ["M9", 143.480, 28.195], ["M9", 143.480, 29.795], ["M9", 143.480, 31.395], ["M9", 143.480, 32.995], ["M9", 143.480, 34.595], ["M9", 143.480, 36.195], ["M9", 143.480, 37.795], ["M9", 137.080, 23.395], ["M9", 137.080, 24.995], ["M9", 137.080, 26.595], ["M9", 137.080, 28.195], ["M9", 137.080, 29.795], ["M9", 137.080, 31.395], ["M9", 137.080, 32.995], ["M9", 137.080, 34.595], ["M9", 137.080, 36.195], ["M9", 137.080, 37.795], ["M9", 194.680, 23.395], ["M9", 194.680, 24.995], ["M9", 194.680, 26.595], ["M9", 194.680, 28.195], ["M9", 194.680, 29.795], ["M9", 194.680, 31.395], ["M9", 194.680, 32.995], ["M9", 194.680, 34.595], ["M9", 194.680, 36.195], ["M9", 194.680, 37.795], ["M9", 188.280, 23.395], ["M9", 188.280, 24.995], ["M9", 188.280, 26.595], ["M9", 188.280, 28.195], ["M9", 188.280, 29.795], ["M9", 188.280, 31.395], ["M9", 188.280, 32.995], ["M9", 188.280, 34.595], ["M9", 188.280, 36.195], ["M9", 188.280, 37.795], ["M9", 181.880, 23.395], ["M9", 181.880, 24.995], ["M9", 181.880, 26.595], ["M9", 181.880, 28.195], ["M9", 181.880, 29.795], ["M9", 181.880, 31.395], ["M9", 181.880, 32.995], ["M9", 181.880, 34.595], ["M9", 181.880, 36.195], ["M9", 181.880, 37.795], ["M9", 245.880, 23.395], ["M9", 245.880, 24.995], ["M9", 245.880, 26.595], ["M9", 245.880, 28.195], ["M9", 245.880, 29.795], ["M9", 245.880, 31.395], ["M9", 245.880, 32.995], ["M9", 245.880, 34.595], ["M9", 245.880, 36.195], ["M9", 245.880, 37.795], ["M9", 239.480, 23.395], ["M9", 239.480, 24.995], ["M9", 239.480, 26.595], ["M9", 239.480, 28.195], ["M9", 239.480, 29.795], ["M9", 239.480, 31.395], ["M9", 239.480, 32.995], ["M9", 239.480, 34.595], ["M9", 239.480, 36.195], ["M9", 239.480, 37.795], ["M9", 233.080, 23.395], ["M9", 233.080, 24.995], ["M9", 233.080, 26.595], ["M9", 233.080, 28.195], ["M9", 233.080, 29.795], ["M9", 233.080, 31.395], ["M9", 233.080, 32.995], ["M9", 233.080, 34.595], ["M9", 233.080, 36.195], ["M9", 233.080, 37.795], ["M9", 290.680, 23.395], ["M9", 290.680, 24.995], ["M9", 290.680, 26.595], ["M9", 290.680, 28.195], ["M9", 290.680, 29.795], ["M9", 290.680, 31.395], ["M9", 290.680, 32.995], ["M9", 290.680, 34.595], ["M9", 290.680, 36.195], ["M9", 290.680, 37.795], ["M9", 284.280, 23.395], ["M9", 284.280, 24.995], ["M9", 284.280, 26.595], ["M9", 284.280, 28.195], ["M9", 284.280, 29.795], ["M9", 284.280, 31.395], ["M9", 284.280, 32.995], ["M9", 284.280, 34.595], ["M9", 284.280, 36.195], ["M9", 284.280, 37.795], ["M9", 341.880, 23.395], ["M9", 341.880, 24.995], ["M9", 341.880, 26.595], ["M9", 341.880, 28.195], ["M9", 341.880, 29.795], ["M9", 341.880, 31.395], ["M9", 341.880, 32.995], ["M9", 341.880, 34.595], ["M9", 341.880, 36.195], ["M9", 341.880, 37.795], ["M9", 335.480, 23.395], ["M9", 335.480, 24.995], ["M9", 335.480, 26.595], ["M9", 335.480, 28.195], ["M9", 335.480, 29.795], ["M9", 335.480, 31.395], ["M9", 335.480, 32.995], ["M9", 335.480, 34.595], ["M9", 335.480, 36.195], ["M9", 335.480, 37.795], ["M9", 393.080, 23.395], ["M9", 393.080, 24.995], ["M9", 393.080, 26.595], ["M9", 393.080, 28.195], ["M9", 393.080, 29.795], ["M9", 393.080, 31.395], ["M9", 393.080, 32.995], ["M9", 393.080, 34.595], ["M9", 393.080, 36.195], ["M9", 393.080, 37.795], ["M9", 386.680, 23.395], ["M9", 386.680, 24.995], ["M9", 386.680, 26.595], ["M9", 386.680, 28.195], ["M9", 386.680, 29.795], ["M9", 386.680, 31.395], ["M9", 386.680, 32.995], ["M9", 386.680, 34.595], ["M9", 386.680, 36.195], ["M9", 386.680, 37.795], ["M9", 21.880, 73.395], ["M9", 21.880, 74.995], ["M9", 21.880, 76.595], ["M9", 21.880, 78.195], ["M9", 21.880, 79.795], ["M9", 21.880, 81.395], ["M9", 21.880, 82.995], ["M9", 21.880, 84.595], ["M9", 21.880, 86.195], ["M9", 21.880, 87.795], ["M9", 15.480, 73.395], ["M9", 15.480, 74.995], ["M9", 15.480, 76.595], ["M9", 15.480, 78.195], ["M9", 15.480, 79.795], ["M9", 15.480, 81.395], ["M9", 15.480, 82.995], ["M9", 15.480, 84.595], ["M9", 15.480, 86.195], ["M9", 15.480, 87.795], ["M9", 9.080, 73.395], ["M9", 9.080, 74.995], ["M9", 9.080, 76.595], ["M9", 9.080, 78.195], ["M9", 9.080, 79.795], ["M9", 9.080, 81.395], ["M9", 9.080, 82.995], ["M9", 9.080, 84.595], ["M9", 9.080, 86.195], ["M9", 9.080, 87.795], ["M9", 66.680, 73.395], ["M9", 66.680, 74.995], ["M9", 66.680, 76.595], ["M9", 66.680, 78.195], ["M9", 66.680, 79.795], ["M9", 66.680, 81.395], ["M9", 66.680, 82.995], ["M9", 66.680, 84.595], ["M9", 66.680, 86.195], ["M9", 66.680, 87.795], ["M9", 60.280, 73.395], ["M9", 60.280, 74.995], ["M9", 60.280, 76.595], ["M9", 60.280, 78.195], ["M9", 60.280, 79.795], ["M9", 60.280, 81.395], ["M9", 60.280, 82.995], ["M9", 60.280, 84.595], ["M9", 60.280, 86.195], ["M9", 60.280, 87.795], ["M9", 117.880, 73.395], ["M9", 117.880, 74.995], ["M9", 117.880, 76.595], ["M9", 117.880, 78.195], ["M9", 117.880, 79.795], ["M9", 117.880, 81.395], ["M9", 117.880, 82.995], ["M9", 117.880, 84.595], ["M9", 117.880, 86.195], ["M9", 117.880, 87.795], ["M9", 111.480, 73.395], ["M9", 111.480, 74.995], ["M9", 111.480, 76.595], ["M9", 111.480, 78.195], ["M9", 111.480, 79.795], ["M9", 111.480, 81.395], ["M9", 111.480, 82.995], ["M9", 111.480, 84.595], ["M9", 111.480, 86.195], ["M9", 111.480, 87.795], ["M9", 169.080, 73.395], ["M9", 169.080, 74.995], ["M9", 169.080, 76.595], ["M9", 169.080, 78.195], ["M9", 169.080, 79.795], ["M9", 169.080, 81.395], ["M9", 169.080, 82.995], ["M9", 169.080, 84.595], ["M9", 169.080, 86.195], ["M9", 169.080, 87.795], ["M9", 162.680, 73.395], ["M9", 162.680, 74.995], ["M9", 162.680, 76.595], ["M9", 162.680, 78.195], ["M9", 162.680, 79.795], ["M9", 162.680, 81.395], ["M9", 162.680, 82.995], ["M9", 162.680, 84.595], ["M9", 162.680, 86.195], ["M9", 162.680, 87.795], ["M9", 156.280, 73.395], ["M9", 156.280, 74.995], ["M9", 156.280, 76.595], ["M9", 156.280, 78.195], ["M9", 156.280, 79.795], ["M9", 156.280, 81.395], ["M9", 156.280, 82.995], ["M9", 156.280, 84.595], ["M9", 156.280, 86.195], ["M9", 156.280, 87.795], ["M9", 220.280, 73.395], ["M9", 220.280, 74.995], ["M9", 220.280, 76.595], ["M9", 220.280, 78.195], ["M9", 220.280, 79.795], ["M9", 220.280, 81.395], ["M9", 220.280, 82.995], ["M9", 220.280, 84.595], ["M9", 220.280, 86.195], ["M9", 220.280, 87.795], ["M9", 213.880, 73.395], ["M9", 213.880, 74.995], ["M9", 213.880, 76.595], ["M9", 213.880, 78.195], ["M9", 213.880, 79.795], ["M9", 213.880, 81.395], ["M9", 213.880, 82.995], ["M9", 213.880, 84.595], ["M9", 213.880, 86.195], ["M9", 213.880, 87.795], ["M9", 207.480, 73.395], ["M9", 207.480, 74.995], ["M9", 207.480, 76.595], ["M9", 207.480, 78.195], ["M9", 207.480, 79.795], ["M9", 207.480, 81.395], ["M9", 207.480, 82.995], ["M9", 207.480, 84.595], ["M9", 207.480, 86.195], ["M9", 207.480, 87.795], ["M9", 271.480, 73.395], ["M9", 271.480, 74.995], ["M9", 271.480, 76.595], ["M9", 271.480, 78.195], ["M9", 271.480, 79.795], ["M9", 271.480, 81.395], ["M9", 271.480, 82.995], ["M9", 271.480, 84.595], ["M9", 271.480, 86.195], ["M9", 271.480, 87.795], ["M9", 265.080, 73.395], ["M9", 265.080, 74.995], ["M9", 265.080, 76.595], ["M9", 265.080, 78.195], ["M9", 265.080, 79.795], ["M9", 265.080, 81.395], ["M9", 265.080, 82.995], ["M9", 265.080, 84.595], ["M9", 265.080, 86.195], ["M9", 265.080, 87.795], ["M9", 258.680, 73.395], ["M9", 258.680, 74.995], ["M9", 258.680, 76.595], ["M9", 258.680, 78.195], ["M9", 258.680, 79.795], ["M9", 258.680, 81.395], ["M9", 258.680, 82.995], ["M9", 258.680, 84.595], ["M9", 258.680, 86.195], ["M9", 258.680, 87.795], ["M9", 316.280, 73.395], ["M9", 316.280, 74.995], ["M9", 316.280, 76.595], ["M9", 316.280, 78.195], ["M9", 316.280, 79.795], ["M9", 316.280, 81.395], ["M9", 316.280, 82.995], ["M9", 316.280, 84.595], ["M9", 316.280, 86.195], ["M9", 316.280, 87.795], ["M9", 309.880, 73.395], ["M9", 309.880, 74.995], ["M9", 309.880, 76.595], ["M9", 309.880, 78.195], ["M9", 309.880, 79.795], ["M9", 309.880, 81.395], ["M9", 309.880, 82.995], ["M9", 309.880, 84.595], ["M9", 309.880, 86.195], ["M9", 309.880, 87.795], ["M9", 367.480, 73.395], ["M9", 367.480, 74.995], ["M9", 367.480, 76.595], ["M9", 367.480, 78.195], ["M9", 367.480, 79.795], ["M9", 367.480, 81.395], ["M9", 367.480, 82.995], ["M9", 367.480, 84.595], ["M9", 367.480, 86.195], ["M9", 367.480, 87.795], ["M9", 361.080, 73.395], ["M9", 361.080, 74.995], ["M9", 361.080, 76.595], ["M9", 361.080, 78.195], ["M9", 361.080, 79.795], ["M9", 361.080, 81.395], ["M9", 361.080, 82.995], ["M9", 361.080, 84.595], ["M9", 361.080, 86.195], ["M9", 361.080, 87.795], ["M9", 41.080, 123.395], ["M9", 41.080, 124.995], ["M9", 41.080, 126.595], ["M9", 41.080, 128.195], ["M9", 41.080, 129.795], ["M9", 41.080, 131.395], ["M9", 41.080, 132.995], ["M9", 41.080, 134.595], ["M9", 41.080, 136.195], ["M9", 41.080, 137.795], ["M9", 34.680, 123.395], ["M9", 34.680, 124.995], ["M9", 34.680, 126.595], ["M9", 34.680, 128.195], ["M9", 34.680, 129.795], ["M9", 34.680, 131.395], ["M9", 34.680, 132.995], ["M9", 34.680, 134.595], ["M9", 34.680, 136.195], ["M9", 34.680, 137.795], ["M9", 92.280, 123.395], ["M9", 92.280, 124.995], ["M9", 92.280, 126.595], ["M9", 92.280, 128.195], ["M9", 92.280, 129.795], ["M9", 92.280, 131.395], ["M9", 92.280, 132.995], ["M9", 92.280, 134.595], ["M9", 92.280, 136.195], ["M9", 92.280, 137.795], ["M9", 85.880, 123.395], ["M9", 85.880, 124.995], ["M9", 85.880, 126.595], ["M9", 85.880, 128.195], ["M9", 85.880, 129.795], ["M9", 85.880, 131.395], ["M9", 85.880, 132.995], ["M9", 85.880, 134.595], ["M9", 85.880, 136.195], ["M9", 85.880, 137.795], ["M9", 143.480, 123.395], ["M9", 143.480, 124.995], ["M9", 143.480, 126.595], ["M9", 143.480, 128.195], ["M9", 143.480, 129.795], ["M9", 143.480, 131.395], ["M9", 143.480, 132.995], ["M9", 143.480, 134.595], ["M9", 143.480, 136.195], ["M9", 143.480, 137.795], ["M9", 137.080, 123.395], ["M9", 137.080, 124.995], ["M9", 137.080, 126.595], ["M9", 137.080, 128.195], ["M9", 137.080, 129.795], ["M9", 137.080, 131.395], ["M9", 137.080, 132.995], ["M9", 137.080, 134.595], ["M9", 137.080, 136.195], ["M9", 137.080, 137.795], ["M9", 194.680, 123.395], ["M9", 194.680, 124.995], ["M9", 194.680, 126.595], ["M9", 194.680, 128.195], ["M9", 194.680, 129.795], ["M9", 194.680, 131.395], ["M9", 194.680, 132.995], ["M9", 194.680, 134.595], ["M9", 194.680, 136.195], ["M9", 194.680, 137.795], ["M9", 188.280, 123.395], ["M9", 188.280, 124.995], ["M9", 188.280, 126.595], ["M9", 188.280, 128.195], ["M9", 188.280, 129.795], ["M9", 188.280, 131.395], ["M9", 188.280, 132.995], ["M9", 188.280, 134.595], ["M9", 188.280, 136.195], ["M9", 188.280, 137.795], ["M9", 181.880, 123.395], ["M9", 181.880, 124.995], ["M9", 181.880, 126.595], ["M9", 181.880, 128.195], ["M9", 181.880, 129.795], ["M9", 181.880, 131.395], ["M9", 181.880, 132.995], ["M9", 181.880, 134.595], ["M9", 181.880, 136.195], ["M9", 181.880, 137.795], ["M9", 245.880, 123.395], ["M9", 245.880, 124.995], ["M9", 245.880, 126.595], ["M9", 245.880, 128.195], ["M9", 245.880, 129.795], ["M9", 245.880, 131.395], ["M9", 245.880, 132.995], ["M9", 245.880, 134.595], ["M9", 245.880, 136.195], ["M9", 245.880, 137.795], ["M9", 239.480, 123.395], ["M9", 239.480, 124.995], ["M9", 239.480, 126.595], ["M9", 239.480, 128.195], ["M9", 239.480, 129.795], ["M9", 239.480, 131.395], ["M9", 239.480, 132.995], ["M9", 239.480, 134.595], ["M9", 239.480, 136.195], ["M9", 239.480, 137.795], ["M9", 233.080, 123.395], ["M9", 233.080, 124.995], ["M9", 233.080, 126.595], ["M9", 233.080, 128.195], ["M9", 233.080, 129.795], ["M9", 233.080, 131.395], ["M9", 233.080, 132.995], ["M9", 233.080, 134.595], ["M9", 233.080, 136.195], ["M9", 233.080, 137.795], ["M9", 290.680, 123.395], ["M9", 290.680, 124.995], ["M9", 290.680, 126.595], ["M9", 290.680, 128.195], ["M9", 290.680, 129.795], ["M9", 290.680, 131.395], ["M9", 290.680, 132.995], ["M9", 290.680, 134.595], ["M9", 290.680, 136.195], ["M9", 290.680, 137.795], ["M9", 284.280, 123.395], ["M9", 284.280, 124.995], ["M9", 284.280, 126.595], ["M9", 284.280, 128.195], ["M9", 284.280, 129.795], ["M9", 284.280, 131.395], ["M9", 284.280, 132.995], ["M9", 284.280, 134.595], ["M9", 284.280, 136.195], ["M9", 284.280, 137.795], ["M9", 341.880, 123.395], ["M9", 341.880, 124.995], ["M9", 341.880, 126.595], ["M9", 341.880, 128.195], ["M9", 341.880, 129.795], ["M9", 341.880, 131.395], ["M9", 341.880, 132.995], ["M9", 341.880, 134.595], ["M9", 341.880, 136.195], ["M9", 341.880, 137.795], ["M9", 335.480, 123.395], ["M9", 335.480, 124.995], ["M9", 335.480, 126.595], ["M9", 335.480, 128.195], ["M9", 335.480, 129.795], ["M9", 335.480, 131.395], ["M9", 335.480, 132.995], ["M9", 335.480, 134.595], ["M9", 335.480, 136.195], ["M9", 335.480, 137.795], ["M9", 393.080, 123.395], ["M9", 393.080, 124.995], ["M9", 393.080, 126.595], ["M9", 393.080, 128.195], ["M9", 393.080, 129.795], ["M9", 393.080, 131.395], ["M9", 393.080, 132.995], ["M9", 393.080, 134.595], ["M9", 393.080, 136.195], ["M9", 393.080, 137.795], ["M9", 386.680, 123.395], ["M9", 386.680, 124.995], ["M9", 386.680, 126.595], ["M9", 386.680, 128.195], ["M9", 386.680, 129.795], ["M9", 386.680, 131.395], ["M9", 386.680, 132.995], ["M9", 386.680, 134.595], ["M9", 386.680, 136.195], ["M9", 386.680, 137.795]]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# PORT BUDGETS
# In the functional mode the scan outputs are held low by their gates and nothing samples
# them; they take the budget of the DAC outputs, or of APB for the pclk chain.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.375]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are added by the layout flow after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers and windows are word-aligned, so the APB address bits 1 and 0 are ignored as the interface states"

# CROSSINGS
# Every signal that changes domain enters a two- or three-flop synchronizer: the bridge's
# held values, request, flush and acknowledge lines, the loopback enable and held delay,
# the Gray row pointer and invalid mark, and the interrupt level.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.flush_req_q", "u_apb_slave.hold_addr_q", "u_apb_slave.hold_wdata_q", "u_apb_slave.hold_write_q", "u_apb_slave.req_q", "u_lb_capture.delay_q", "u_lb_capture.enable_q", "u_lb_capture.u_writer.mark_q", "u_lb_capture.u_writer.pointer_q", "u_regs.ack_err_q", "u_regs.ack_q", "u_regs.ack_rdata_q", "u_regs.flush_ack_q", "u_regs.irq_q"]
reason = "bridge qualifiers and held values, loopback enable and held delay, Gray row pointer, invalid mark and interrupt, each into its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_sync_apb.sync_q"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_obs_n"]
to = ["u_lb_capture.u_obs_flag.sync_q", "u_reset_sync_obs.sync_q"]
reason = "the clk_obs reset and its flag into clk_dsp, each asserted asynchronously and released through a synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_dsp_n"]
to = ["u_apb_slave.u_core_flag.sync_q", "u_reset_sync_dsp.sync_q"]
reason = "the clk_dsp reset and its flag into pclk, each asserted asynchronously and released through a synchronizer"
