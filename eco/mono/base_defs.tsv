# Final DEF of each layout of release 1.4, on which revision B is made (sha256)
base	2ac5a6fceb2d28fee6300be22f485f5522c2dc94c1bcd9e4d13f9d33cc66fbba	S11
1g2	2d25b8e884d063680fbfe387f725308f1277ab5c0961eff0edc40b6765aeca36	S12
west	96091ce64acc5128a9850af915d8431e07800f34b7c1b35017a0190d5a2e8e82	S17
