# Final DEF of each layout of revision A on which revision B is made (sha256), and the run that signs it off
base	0bef5c39ce1159f7ad71ee1c34ac93c98fd3d797d6598698b367ab857c1ee57b	S30
1g2	a52bf8324d29e55bed594de7b748a0b5a633d9799e1e787cd44c7e672441243d	S36
west	efe890652f7fa38b6c610b7f75a6dd66f62db709b0ab9ac4b55abaab328ac5cd	S32
